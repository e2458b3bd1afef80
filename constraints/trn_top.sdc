set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set phy_outputs [get_ports {
  phy_dly_code[*] phy_dly_load[*] phy_dly_target[*]
  phy_vref_code[*] phy_vref_load[*] phy_vref_target[*]
  phy_pat_start[*] phy_pat_dir[*] phy_pat_mode[*] phy_pat_seed[*]
  phy_rpr_lane[*] phy_rpr_en[*] phy_rpr_load[*]
}]
set link_inputs [get_ports {cfg_rx_valid cfg_rx_data[*] cfg_tx_ready}]
set link_outputs [get_ports {cfg_rx_ready cfg_tx_valid cfg_tx_data[*]}]

# chains 0 to 70 shift on core_clk, chain 71 on cfg_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_inputs [get_ports {scan_in[71]}]
set cfg_scan_outputs [get_ports {scan_out[71]}]

# loads
set_load 4 $phy_outputs
set_load 6 $link_outputs

# the scan outputs leave the north edge beside the link and get its load
set_load 6 [get_ports {scan_out[*]}]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram views are typical-only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# phy
set_input_delay {*}$core_outside -max 275 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
# the layout flow keeps FLOW_PHY_OUTPUT_MARGIN ps more on the outputs, because
# the mean clock arrival over the partitions' registers as well lies about
# 19 ps before that over the top's own, as flat timing of the whole block shows
set phy_output_margin 0
if {[info exists ::env(FLOW_PHY_OUTPUT_MARGIN)]} {
  set phy_output_margin $::env(FLOW_PHY_OUTPUT_MARGIN)
}
set_output_delay {*}$core_outside -max [expr {275 + $phy_output_margin}] $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# config link
set_input_delay {*}$cfg_outside -max 500 $link_inputs
set_input_delay {*}$cfg_outside -min 0 $link_inputs
set_output_delay {*}$cfg_outside -max 500 $link_outputs
set_output_delay {*}$cfg_outside -min 0 $link_outputs

# scan
# a partition's scan pins take half the period outside it, which the top
# splits evenly between its own wiring and the outside, so a quarter here
set core_scan_budget [expr {$core_period / 4.0}]
set cfg_scan_budget [expr {$cfg_period / 4.0}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs

# clock crossings
# every path between the clocks, Gray pointers and FIFO words alike, is held
# to one functional core period without clock latency, so that the pointer
# bits reach their synchronizers within one core_clk cycle of each other.
# the bound stays in shift mode, where the wires are the same
set crossing_bound 689.6
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the same bound toward the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# no hold check across, because a synchronizer or the pointer that qualifies
# the word decides which edge captures it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# no hold check across, as above
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# asynchronous resets
# both resets are asserted asynchronously and released through a reset
# synchronizer in each domain, so they get the crossing bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# no hold check, because the synchronizers decide the releasing edge
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
