name,figure,value
trn_partition,bench_partition_ui_per_cycle,1280
trn_partition,cell_area_um2,24953.6
trn_partition,core_area_um2,44130.5
trn_partition,die_area_um2,45139.7
trn_partition,excepted_endpoints,0
trn_partition,exceptions,2
trn_partition,hold_slack_ns,0.009581
trn_partition,period_ns,0.6896
trn_partition,power_mw,137.254
trn_partition,setup_slack_ns,0.027179
trn_partition,synth_cells,138884
trn_partition,timed_endpoints,143158
trn_partition,wire_length_um,1.23496e+06
trn_partition-eco,bench_partition_ui_per_cycle,1280
trn_partition-eco,cell_area_um2,25745.3
trn_partition-eco,core_area_um2,44130.5
trn_partition-eco,die_area_um2,45139.7
trn_partition-eco,excepted_endpoints,0
trn_partition-eco,exceptions,2
trn_partition-eco,hold_slack_ns,0.009474
trn_partition-eco,period_ns,0.6896
trn_partition-eco,power_mw,138.048
trn_partition-eco,setup_slack_ns,0.0118
trn_partition-eco,synth_cells,138884
trn_partition-eco,timed_endpoints,143158
trn_partition-eco,wire_length_um,1.24854e+06
trn_top,bench_comparing_cycles,2096
trn_top,bench_comparing_pcs,32
trn_top,bench_comparing_stretch,75
trn_top,bench_cycles,16820
trn_top,bench_mean_ui_per_cycle,4209
trn_top,bench_partition_comparing_cycles,5168
trn_top,bench_partition_comparing_pcs,8
trn_top,bench_partition_ui_per_cycle,1280
trn_top,bench_train_cycles,7785
trn_top,bench_train_end_ns,5688
trn_top,bench_train_start_ns,317
trn_top,bench_ui_per_cycle,5120
trn_top,cell_area_um2,8736.93
trn_top,core_area_um2,265159
trn_top,die_area_um2,268612
trn_top,excepted_endpoints,760
trn_top,exceptions,8
trn_top,hold_slack_ns,0.010048
trn_top,max_delays_ns,0.6896
trn_top,period_ns,0.6896
trn_top,power_mw,597.992
trn_top,setup_slack_ns,0.022797
trn_top,synth_cells,28407
trn_top,timed_endpoints,78096
trn_top,wire_length_um,499523
trn_top-eco,bench_comparing_cycles,2096
trn_top-eco,bench_comparing_pcs,32
trn_top-eco,bench_comparing_stretch,75
trn_top-eco,bench_cycles,16820
trn_top-eco,bench_mean_ui_per_cycle,4209
trn_top-eco,bench_partition_comparing_cycles,5168
trn_top-eco,bench_partition_comparing_pcs,8
trn_top-eco,bench_partition_ui_per_cycle,1280
trn_top-eco,bench_train_cycles,7785
trn_top-eco,bench_train_end_ns,5688
trn_top-eco,bench_train_start_ns,317
trn_top-eco,bench_ui_per_cycle,5120
trn_top-eco,cell_area_um2,8778.44
trn_top-eco,core_area_um2,265159
trn_top-eco,die_area_um2,268612
trn_top-eco,excepted_endpoints,760
trn_top-eco,exceptions,8
trn_top-eco,hold_slack_ns,0.010057
trn_top-eco,max_delays_ns,0.6896
trn_top-eco,period_ns,0.6896
trn_top-eco,power_mw,601.33
trn_top-eco,setup_slack_ns,0.017661
trn_top-eco,synth_cells,28407
trn_top-eco,timed_endpoints,78096
trn_top-eco,wire_length_um,500210
