# the driving cells of the constraints would go into every arc of the model
set ::env(SDC_WITHOUT_DRIVERS) 1
source $::env(FLOW_DIR)/common/stage.tcl

set_routing_layers -signal M2-M6
estimate_parasitics -placement

set abstract $::env(BUILD_DIR)/abstract
file mkdir $abstract
write_abstract_lef -bloat_occupied_layers $abstract/trn_partition.lef
write_timing_model -library_name trn_partition_ss $abstract/trn_partition_ss.lib
