set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/repair.tcl

set_routing_layers -signal M2-M6 -clock M5-M6
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $reports/detail_route_drc.rpt

# one round of repair on the extracted wires, whose changes are routed again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max > $reports/detail_route_before_repair.txt
report_worst_slack -min >> $reports/detail_route_before_repair.txt
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $reports/detail_route_drc.rpt

# ASAP7's technology LEF states no antenna rules, so this is expected to
# find nothing; a net that it does find is repaired and routed again
set antennas [check_antennas -report_file $reports/detail_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/detail_route_drc.rpt
    set antennas [check_antennas -report_file $reports/detail_route_antennas.txt]
}
puts "antenna violations: $antennas"

global_connect
save_stage detail_route
