# the constraints of one mode on the final layout, with the port budgets'
# reference pins resolved from the extracted tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE_IN).odb
source $platform/setRC.tcl
read_spef $::env(BUILD_DIR)/$::env(STAGE_IN).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
