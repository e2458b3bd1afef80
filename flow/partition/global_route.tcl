set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set_routing_layers -signal M2-M6 -clock M5-M6
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

global_route -verbose

# repair on the global routes, then route again for the guides of the
# repaired netlist
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_before_repair.txt
report_worst_slack -min >> $reports/global_route_before_repair.txt
repair_limits
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
file delete $reports/global_route_congestion.rpt
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# the router writes the congestion report only where overflow is left, and
# detailed routing starts only without it
if {[file exists $reports/global_route_congestion.rpt]} {
    error "global routing left overflow, listed in $reports/global_route_congestion.rpt"
}

estimate_parasitics -global_routing
report_clock_latency > $reports/global_route_latency.txt
report_clock_skew >> $reports/global_route_latency.txt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 10 -corner $corner -format full_clock_expanded > $reports/global_route_setup_$corner.txt
    report_checks -path_delay min -group_path_count 10 -corner $corner -format full_clock_expanded > $reports/global_route_hold_$corner.txt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/global_route_limits.txt
report_design_area > $reports/global_route_area.txt
report_worst_slack -max > $reports/global_route_summary.txt
report_tns >> $reports/global_route_summary.txt
report_worst_slack -min >> $reports/global_route_summary.txt

global_connect
save_stage global_route
