# the functional constraints with a hold margin that no layout meets
source constraints/trn_partition.func.sdc
set_clock_uncertainty -hold 200 [get_clocks core_clk]
