# timing of one routed database at one corner, on parasitics that are read
# from a SPEF or extracted with the rules given
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(ECO_DB)

set reports $::env(ECO_REPORTS)
file mkdir $reports
set label $::env(ECO_LABEL)

if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
    set source [file tail $::env(ECO_SPEF)]
} else {
    # the timer gets the written SPEF back: on extraction's own annotation the
    # frozen partition read 47.7 ps of setup slack against 18.5 ps from the
    # SPEF of the same rules
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF_OUT)
    read_spef $::env(ECO_SPEF_OUT)
    set source [file tail $::env(ECO_RULES)]
}

# the constraints come after the parasitics, since their port budgets take
# the reference pin from the arrivals at the time they are read
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

switch $corner {
    FF { set delay min; set check hold }
    default { set delay max; set check setup }
}
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
set failing [sta::endpoint_violation_count $delay]
report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${check}_$corner.txt

# limits with the scan enable free, as sign-off checks them in every mode
unset_case_analysis [get_ports scan_en]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/limits_$corner.txt
set limits {}
foreach kind {slew capacitance fanout} {
    lappend limits [sta::max_${kind}_violation_count]
}

puts [format "eco-timing %s %s: %s worst %.1f ps, TNS %.1f ps, %d failing endpoints (parasitics %s)" \
    $label $corner $check $worst $tns $failing $source]
puts [format "eco-timing %s %s: %d slew, %d capacitance and %d fanout violations" $label $corner {*}$limits]
