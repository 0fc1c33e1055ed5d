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
