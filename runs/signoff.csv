name,figure,value
tsm,bench_crossing_cycles,3
tsm,bench_latency_cycles,7
tsm,cell_area_um2,531670
tsm,core_area_um2,3.49015e+06
tsm,die_area_um2,3.57167e+06
tsm,excepted_endpoints,6530
tsm,exceptions,12
tsm,hold_slack_ns,0.056378
tsm,max_delays_ns,19
tsm,period_ns,8.3167
tsm,power_mw,69.9613
tsm,setup_slack_ns,0.155848
tsm,synth_cells,27717
tsm,timed_endpoints,20199
tsm,wire_length_um,3.93227e+06
tsm-eco,bench_crossing_cycles,3
tsm-eco,bench_latency_cycles,7
tsm-eco,cell_area_um2,534511
tsm-eco,core_area_um2,3.49015e+06
tsm-eco,die_area_um2,3.57167e+06
tsm-eco,excepted_endpoints,6532
tsm-eco,exceptions,12
tsm-eco,hold_slack_ns,0.056393
tsm-eco,max_delays_ns,19
tsm-eco,period_ns,8.3167
tsm-eco,power_mw,70.0648
tsm-eco,setup_slack_ns,0.154818
tsm-eco,synth_cells,28096
tsm-eco,timed_endpoints,20205
tsm-eco,wire_length_um,3.96828e+06
