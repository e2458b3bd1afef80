source $::env(FLOW_DIR)/common/stage.tcl

set_routing_layers -signal M2-M7

global_placement -timing_driven -routability_driven -density 0.6

save_stage global_place
