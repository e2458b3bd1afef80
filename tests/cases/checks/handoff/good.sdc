create_clock -name core_clk -period 689.6 [get_ports core_clk]
