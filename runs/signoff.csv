name,figure,value
tsm,bench_crossing_cycles,3
tsm,bench_latency_cycles,7
tsm,cell_area_um2,547916
tsm,core_area_um2,3.49015e+06
tsm,die_area_um2,3.57167e+06
tsm,excepted_endpoints,6552
tsm,exceptions,12
tsm,hold_slack_ns,0.056349
tsm,max_delays_ns,19
tsm,period_ns,8.3167
tsm,power_mw,70.2946
tsm,setup_slack_ns,0.126005
tsm,synth_cells,27717
tsm,timed_endpoints,20210
tsm,wire_length_um,4.01863e+06
tsm-eco,bench_crossing_cycles,3
tsm-eco,bench_latency_cycles,7
tsm-eco,cell_area_um2,550761
tsm-eco,core_area_um2,3.49015e+06
tsm-eco,die_area_um2,3.57167e+06
tsm-eco,excepted_endpoints,6554
tsm-eco,exceptions,12
tsm-eco,hold_slack_ns,0.05638
tsm-eco,max_delays_ns,19
tsm-eco,period_ns,8.3167
tsm-eco,power_mw,70.4003
tsm-eco,setup_slack_ns,0.126342
tsm-eco,synth_cells,28096
tsm-eco,timed_endpoints,20216
tsm-eco,wire_length_um,4.05547e+06
tsm-meco,bench_crossing_cycles,3
tsm-meco,bench_latency_cycles,7
tsm-meco,cell_area_um2,547916
tsm-meco,core_area_um2,3.49015e+06
tsm-meco,die_area_um2,3.57167e+06
tsm-meco,excepted_endpoints,6568
tsm-meco,exceptions,12
tsm-meco,hold_slack_ns,0.056349
tsm-meco,max_delays_ns,19
tsm-meco,period_ns,8.3167
tsm-meco,power_mw,70.3974
tsm-meco,setup_slack_ns,0.126005
tsm-meco,synth_cells,27740
tsm-meco,timed_endpoints,20258
tsm-meco,wire_length_um,4.03371e+06
