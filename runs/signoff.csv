name,figure,value
tsm,bench_crossing_cycles,3
tsm,bench_latency_cycles,7
tsm,cell_area_um2,552982
tsm,core_area_um2,3.49015e+06
tsm,die_area_um2,3.57167e+06
tsm,excepted_endpoints,6466
tsm,exceptions,12
tsm,hold_slack_ns,0.063978
tsm,max_delays_ns,19
tsm,period_ns,8.3167
tsm,power_mw,78.8216
tsm,setup_slack_ns,0.11238
tsm,synth_cells,27946
tsm,timed_endpoints,20107
tsm,wire_length_um,4.01561e+06
tsm-eco,bench_crossing_cycles,3
tsm-eco,bench_latency_cycles,7
tsm-eco,cell_area_um2,555771
tsm-eco,core_area_um2,3.49015e+06
tsm-eco,die_area_um2,3.57167e+06
tsm-eco,excepted_endpoints,6468
tsm-eco,exceptions,12
tsm-eco,hold_slack_ns,0.063275
tsm-eco,max_delays_ns,19
tsm-eco,period_ns,8.3167
tsm-eco,power_mw,78.9399
tsm-eco,setup_slack_ns,0.119166
tsm-eco,synth_cells,28071
tsm-eco,timed_endpoints,20113
tsm-eco,wire_length_um,4.04873e+06
