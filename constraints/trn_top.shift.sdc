create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# shift mode: scan_en is high, so every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

set core_period 10000
set cfg_period 10000
source [file join [file dirname [info script]] trn_top.sdc]
