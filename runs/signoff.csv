name,figure,value
dpd_adapt,bench_iteration_cycles,6206
dpd_adapt,cell_area_um2,5233.27
dpd_adapt,core_area_um2,29818.1
dpd_adapt,die_area_um2,31329.3
dpd_adapt,excepted_endpoints,24
dpd_adapt,exceptions,6
dpd_adapt,hold_slack_ns,0.013502
dpd_adapt,max_delays_ns,0.4
dpd_adapt,period_ns,0.8138
dpd_adapt,power_mw,23.8984
dpd_adapt,setup_slack_ns,0.021226
dpd_adapt,synth_cells,30910
dpd_adapt,timed_endpoints,22516
dpd_adapt,wire_length_um,277438
dpd_adapt_1474,bench_iteration_cycles,6206
dpd_adapt_1474,cell_area_um2,5532.37
dpd_adapt_1474,core_area_um2,29963.2
dpd_adapt_1474,die_area_um2,31478.1
dpd_adapt_1474,excepted_endpoints,24
dpd_adapt_1474,exceptions,6
dpd_adapt_1474,hold_slack_ns,0.012655
dpd_adapt_1474,max_delays_ns,0.4
dpd_adapt_1474,period_ns,0.6781
dpd_adapt_1474,power_mw,26.6314
dpd_adapt_1474,setup_slack_ns,0.02149
dpd_adapt_1474,synth_cells,32040
dpd_adapt_1474,timed_endpoints,22640
dpd_adapt_1474,wire_length_um,279007
dpd_adapt_1474_eco1,bench_iteration_cycles,6206
dpd_adapt_1474_eco1,cell_area_um2,5488.55
dpd_adapt_1474_eco1,core_area_um2,29963.2
dpd_adapt_1474_eco1,die_area_um2,31478.1
dpd_adapt_1474_eco1,excepted_endpoints,24
dpd_adapt_1474_eco1,exceptions,6
dpd_adapt_1474_eco1,hold_slack_ns,0.00558
dpd_adapt_1474_eco1,max_delays_ns,0.4
dpd_adapt_1474_eco1,period_ns,0.6781
dpd_adapt_1474_eco1,power_mw,25.2743
dpd_adapt_1474_eco1,setup_slack_ns,0.004196
dpd_adapt_1474_eco1,synth_cells,32040
dpd_adapt_1474_eco1,timed_endpoints,22640
dpd_adapt_1474_eco1,wire_length_um,280209
dpd_adapt_1474_eco2,bench_iteration_cycles,6206
dpd_adapt_1474_eco2,cell_area_um2,5488.6
dpd_adapt_1474_eco2,core_area_um2,29963.2
dpd_adapt_1474_eco2,die_area_um2,31478.1
dpd_adapt_1474_eco2,excepted_endpoints,24
dpd_adapt_1474_eco2,exceptions,6
dpd_adapt_1474_eco2,hold_slack_ns,0.006091
dpd_adapt_1474_eco2,max_delays_ns,0.4
dpd_adapt_1474_eco2,period_ns,0.6781
dpd_adapt_1474_eco2,power_mw,25.2855
dpd_adapt_1474_eco2,setup_slack_ns,0.004196
dpd_adapt_1474_eco2,synth_cells,32894
dpd_adapt_1474_eco2,timed_endpoints,22644
dpd_adapt_1474_eco2,wire_length_um,280953
dpd_adapt_eco1,bench_iteration_cycles,6206
dpd_adapt_eco1,cell_area_um2,5247.2
dpd_adapt_eco1,core_area_um2,29818.1
dpd_adapt_eco1,die_area_um2,31329.3
dpd_adapt_eco1,excepted_endpoints,24
dpd_adapt_eco1,exceptions,6
dpd_adapt_eco1,hold_slack_ns,0.01432
dpd_adapt_eco1,max_delays_ns,0.4
dpd_adapt_eco1,period_ns,0.8138
dpd_adapt_eco1,power_mw,23.9414
dpd_adapt_eco1,setup_slack_ns,0.019653
dpd_adapt_eco1,synth_cells,31185
dpd_adapt_eco1,timed_endpoints,22632
dpd_adapt_eco1,wire_length_um,294443
dpd_adapt_eco2,bench_iteration_cycles,6206
dpd_adapt_eco2,cell_area_um2,5174.75
dpd_adapt_eco2,core_area_um2,29818.1
dpd_adapt_eco2,die_area_um2,31329.3
dpd_adapt_eco2,excepted_endpoints,24
dpd_adapt_eco2,exceptions,6
dpd_adapt_eco2,hold_slack_ns,0.00566
dpd_adapt_eco2,max_delays_ns,0.4
dpd_adapt_eco2,period_ns,0.8138
dpd_adapt_eco2,power_mw,22.9521
dpd_adapt_eco2,setup_slack_ns,0.013778
dpd_adapt_eco2,synth_cells,31185
dpd_adapt_eco2,timed_endpoints,22632
dpd_adapt_eco2,wire_length_um,294716
dpd_adapt_eco3,bench_iteration_cycles,6206
dpd_adapt_eco3,cell_area_um2,5274.83
dpd_adapt_eco3,core_area_um2,29818.1
dpd_adapt_eco3,die_area_um2,31329.3
dpd_adapt_eco3,excepted_endpoints,24
dpd_adapt_eco3,exceptions,6
dpd_adapt_eco3,hold_slack_ns,0.00566
dpd_adapt_eco3,max_delays_ns,0.4
dpd_adapt_eco3,period_ns,0.8138
dpd_adapt_eco3,power_mw,23.0009
dpd_adapt_eco3,setup_slack_ns,0.013778
dpd_adapt_eco3,synth_cells,31185
dpd_adapt_eco3,timed_endpoints,22632
dpd_adapt_eco3,wire_length_um,295210
dpd_adapt_eco4,bench_iteration_cycles,6206
dpd_adapt_eco4,cell_area_um2,5274.83
dpd_adapt_eco4,core_area_um2,29818.1
dpd_adapt_eco4,die_area_um2,31329.3
dpd_adapt_eco4,excepted_endpoints,24
dpd_adapt_eco4,exceptions,6
dpd_adapt_eco4,hold_slack_ns,0.00566
dpd_adapt_eco4,max_delays_ns,0.4
dpd_adapt_eco4,period_ns,0.8138
dpd_adapt_eco4,power_mw,23.006
dpd_adapt_eco4,setup_slack_ns,0.013738
dpd_adapt_eco4,synth_cells,31591
dpd_adapt_eco4,timed_endpoints,22640
dpd_adapt_eco4,wire_length_um,295628
dpd_adapt_eco5,bench_iteration_cycles,6206
dpd_adapt_eco5,cell_area_um2,5274.2
dpd_adapt_eco5,core_area_um2,29818.1
dpd_adapt_eco5,die_area_um2,31329.3
dpd_adapt_eco5,excepted_endpoints,24
dpd_adapt_eco5,exceptions,6
dpd_adapt_eco5,hold_slack_ns,0.005755
dpd_adapt_eco5,max_delays_ns,0.4
dpd_adapt_eco5,period_ns,0.8138
dpd_adapt_eco5,power_mw,23.0057
dpd_adapt_eco5,setup_slack_ns,0.01392
dpd_adapt_eco5,synth_cells,31217
dpd_adapt_eco5,timed_endpoints,22644
dpd_adapt_eco5,wire_length_um,296552
dpd_adapt_wide,bench_iteration_cycles,6206
dpd_adapt_wide,cell_area_um2,5865.8
dpd_adapt_wide,core_area_um2,28611.8
dpd_adapt_wide,die_area_um2,30104.3
dpd_adapt_wide,excepted_endpoints,24
dpd_adapt_wide,exceptions,6
dpd_adapt_wide,hold_slack_ns,0.005474
dpd_adapt_wide,max_delays_ns,0.4
dpd_adapt_wide,period_ns,0.8138
dpd_adapt_wide,power_mw,24.3429
dpd_adapt_wide,setup_slack_ns,0.010022
dpd_adapt_wide,synth_cells,34162
dpd_adapt_wide,timed_endpoints,27018
dpd_adapt_wide,wire_length_um,339465
