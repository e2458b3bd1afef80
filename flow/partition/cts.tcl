set corners {SS FF}
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# the trunk of the tree goes on the two top layers
set_routing_layers -signal M2-M6 -clock M5-M6

# the platform's clock wire estimate is M2-like; the tree is routed on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
# at a skew limit of 25 ps the tree builder balanced the gated branches with
# an extra level, 16 ps later on average, for a spread at the port registers
# only 4 ps narrower
set sram_clocks [detach_macro_clocks]
clock_tree_synthesis \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 64 \
    -max_skew 30
puts "clocks given a root buffer: [buffer_bare_clocks BUFx12f_ASAP7_75t_SL]"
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
