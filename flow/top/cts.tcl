set corners {SS FF}
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# the trunk of the tree goes on the two top layers
set_routing_layers -signal M2-M7 -clock M6-M7

# the platform's clock wire estimate is M2-like; the tree is routed on M6 and M7
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# clock tree
set sram_clocks [detach_macro_clocks]
clock_tree_synthesis \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 64 \
    -max_skew 25
puts "clocks given a root buffer: [buffer_bare_clocks BUFx12f_ASAP7_75t_SL]"

# the nets into the partitions' clock pins keep plain width and spacing: the
# pin lies on M5 among the cmd_ and res_ pins, where the gcell at the
# partition's edge has one or two tracks, and the double rule overflowed it
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "trn_partition"} {
        [[$inst findITerm core_clk] getNet] setNonDefaultRule NULL
    }
}
# the trunk reaches the inner partitions earlier than the outer ones, so a
# pin that the clock reaches over 10 ps before the latest one gets a buffer in
# front of it, until all four are clocked together
set_propagated_clock [all_clocks]
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == trn_partition"] -filter "name == core_clk"]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $partition_clocks {
        lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    set early [lmap arrival $arrivals {expr {$latest - [lindex $arrival 1] > 10.0 ? [lindex $arrival 0] : [continue]}}]
    puts "partition clock pins, round $round: $arrivals"
    if {![llength $early]} {
        break
    }
    foreach pin $early {
        set name [regsub -all {[^A-Za-z0-9_]} $pin _]_delay$round
        insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name $name -net_name $name
    }
}

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set attached [open $reports/cts_sram_clocks.txt w]
foreach line [attach_macro_clocks $sram_clocks] {
    puts $attached $line
}
close $attached
detailed_placement

# the port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_cts -out_file $reports/cts.txt
report_clock_latency > $reports/cts_latency_before_repair.txt
report_clock_skew >> $reports/cts_latency_before_repair.txt
report_worst_slack -max > $reports/cts_before_repair.txt
report_worst_slack -min >> $reports/cts_before_repair.txt

# repair at both corners; the fakeram inputs need about 50 ps of hold
repair_limits
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_clock_skew >> $reports/cts_latency.txt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 10 -corner $corner -format full_clock_expanded > $reports/cts_setup_$corner.txt
    report_checks -path_delay min -group_path_count 10 -corner $corner -format full_clock_expanded > $reports/cts_hold_$corner.txt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/cts_limits.txt
report_design_area > $reports/cts_area.txt
report_worst_slack -max > $reports/cts_summary.txt
report_tns >> $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
report_threshold_mix $reports/cts_vt.txt

global_connect
save_stage cts
