create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode: scan_en is low, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

set core_period 689.6
source [file join [file dirname [info script]] trn_partition.sdc]
