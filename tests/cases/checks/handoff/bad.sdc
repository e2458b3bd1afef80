create_clock -name core_clk -period 689.6 [get_ports core_clk]
source /opt/example/flow/platforms/asap7/setRC.tcl
