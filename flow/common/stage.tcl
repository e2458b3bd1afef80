# opens the previous stage's database with the slow corner and the constraints
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE_IN).odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
