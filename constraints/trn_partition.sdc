set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set phy_outputs [get_ports {
  phy_dly_code[*] phy_dly_load[*] phy_dly_target[*]
  phy_vref_code[*] phy_vref_load[*] phy_vref_target[*]
  phy_pat_start[*] phy_pat_dir[*] phy_pat_mode[*] phy_pat_seed[*]
  phy_rpr_lane[*] phy_rpr_en[*] phy_rpr_load[*]
}]
set north_inputs [get_ports {core_srst_n cmd_valid cmd_data[*] res_ready}]
set north_outputs [get_ports {cmd_ready res_valid res_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# loads
set_load 4 $phy_outputs

# a north-edge output sees the input of the top's receiving buffer (0.5 fF)
# and up to 20 um of north-band wire (0.17 fF/um), about 4 fF
set_load 4 $north_outputs
set_load 4 $scan_outputs

# drivers
# every input is driven by a top port buffer or a top register's buffer.
# the timing views are written with SDC_WITHOUT_DRIVERS set, because the
# abstract would otherwise carry the driver's delay into every arc
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram views are typical-only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {$core_period / 2.0}]

# phy
# the top adds its south-band port buffer and wire to the PHY's 275 ps,
# about 45 ps on an input and 65 ps on an output at SS
set_input_delay {*}$outside -max 320 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
# the layout flow keeps FLOW_PHY_OUTPUT_MARGIN ps more on the outputs, because
# at the top the partition's clock pin leads the top's registers by less than
# the partition's own mean insertion delay, which takes that time from the
# top's port budget
set phy_output_margin 0
if {[info exists ::env(FLOW_PHY_OUTPUT_MARGIN)]} {
  set phy_output_margin $::env(FLOW_PHY_OUTPUT_MARGIN)
}
set_output_delay {*}$outside -max [expr {340 + $phy_output_margin}] $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# commands, results and synchronous reset
set_input_delay {*}$outside -max $half_period $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $half_period $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
