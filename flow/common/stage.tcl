# opens the previous stage's database with the slow corner and the constraints
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE_IN).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# behind the tree every clock is propagated, and the constraints' port
# budgets already count from the tree's mean arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
