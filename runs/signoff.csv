name,figure,value
tsm,bench_crossing_cycles,3
tsm,bench_latency_cycles,7
tsm,cell_area_um2,553983
tsm,core_area_um2,3.49015e+06
tsm,die_area_um2,3.57167e+06
tsm,excepted_endpoints,6482
tsm,exceptions,12
tsm,hold_slack_ns,0.061353
tsm,max_delays_ns,19
tsm,period_ns,8.3167
tsm,power_mw,78.6474
tsm,setup_slack_ns,0.183157
tsm,synth_cells,27946
tsm,timed_endpoints,20115
tsm,wire_length_um,3.97937e+06
