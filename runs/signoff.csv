name,figure,value
trn_partition,bench_partition_ui_per_cycle,1280
trn_partition,cell_area_um2,24636.2
trn_partition,core_area_um2,44130.5
trn_partition,die_area_um2,45139.7
trn_partition,excepted_endpoints,0
trn_partition,exceptions,2
trn_partition,hold_slack_ns,0.010157
trn_partition,period_ns,0.6896
trn_partition,power_mw,134.314
trn_partition,setup_slack_ns,0.030317
trn_partition,synth_cells,136670
trn_partition,timed_endpoints,139902
trn_partition,wire_length_um,1.2346e+06
