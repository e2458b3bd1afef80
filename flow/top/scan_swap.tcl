source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

puts "scan flops: [scan_swap]"

save_stage scan_swap
