source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/reports.tcl

set_routing_layers -signal M2-M7
estimate_parasitics -placement

# slew, load and fanout first: the scan enable gets its buffer tree here
repair_design
repair_timing -setup

# buffers that the repair put into a link relay's group leave it, as in
# global placement, so that they stay on their wires
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {![string match link_relay_* [$group getName]]} {
        continue
    }
    foreach inst [$group getInsts] {
        if {![regexp {^(g_relay\[\d+\]\.u_(cmd|res)_relay/|part_rst_n\[\d+\])} [string map {\\ {}} [$inst getName]]]} {
            $group removeInst $inst
        }
    }
}

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/detail_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/detail_place_hold.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/detail_place_limits.txt
report_failing_paths -format tsv -file $reports/detail_place_failing.tsv
report_design_area > $reports/detail_place_area.txt
report_worst_slack -max > $reports/detail_place_summary.txt
report_wns >> $reports/detail_place_summary.txt
report_tns >> $reports/detail_place_summary.txt
report_worst_slack -min >> $reports/detail_place_summary.txt
report_cell_usage > $reports/detail_place_cells.txt
report_threshold_mix $reports/detail_place_vt.txt

global_connect
save_stage detail_place
write_verilog $::env(BUILD_DIR)/detail_place.v
