# the driving cells of the constraints would go into every arc of the model
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/stage.tcl

read_spef $::env(BUILD_DIR)/final.spef

# one corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set abstract $::env(BUILD_DIR)/abstract
file mkdir $abstract
set name trn_partition_[string tolower $corner]
write_timing_model -library_name $name $abstract/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract/trn_partition.lef
}
