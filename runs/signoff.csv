name,figure,value
tsm,bench_crossing_cycles,3
tsm,bench_latency_cycles,7
tsm,cell_area_um2,554049
tsm,core_area_um2,3.49015e+06
tsm,die_area_um2,3.57167e+06
tsm,excepted_endpoints,6710
tsm,exceptions,12
tsm,hold_slack_ns,0.006292
tsm,max_delays_ns,19
tsm,period_ns,8.3167
tsm,power_mw,70.0558
tsm,setup_slack_ns,0.063486
tsm,synth_cells,27671
tsm,timed_endpoints,20289
tsm,wire_length_um,4.02246e+06
tsm-eco,bench_crossing_cycles,3
tsm-eco,bench_latency_cycles,7
tsm-eco,cell_area_um2,556983
tsm-eco,core_area_um2,3.49015e+06
tsm-eco,die_area_um2,3.57167e+06
tsm-eco,excepted_endpoints,6712
tsm-eco,exceptions,12
tsm-eco,hold_slack_ns,0.004782
tsm-eco,max_delays_ns,19
tsm-eco,period_ns,8.3167
tsm-eco,power_mw,70.1819
tsm-eco,setup_slack_ns,0.063831
tsm-eco,synth_cells,27970
tsm-eco,timed_endpoints,20295
tsm-eco,wire_length_um,4.0603e+06
tsm-meco,bench_crossing_cycles,3
tsm-meco,bench_latency_cycles,7
tsm-meco,cell_area_um2,554049
tsm-meco,core_area_um2,3.49015e+06
tsm-meco,die_area_um2,3.57167e+06
tsm-meco,excepted_endpoints,6726
tsm-meco,exceptions,12
tsm-meco,hold_slack_ns,0.004052
tsm-meco,max_delays_ns,19
tsm-meco,period_ns,8.3167
tsm-meco,power_mw,70.1839
tsm-meco,setup_slack_ns,0.06257
tsm-meco,synth_cells,27734
tsm-meco,timed_endpoints,20337
tsm-meco,wire_length_um,4.04349e+06
