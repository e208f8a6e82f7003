name,figure,value
itic,bench_err_latency_cycles,5
itic,bench_latency_cycles,7
itic,bench_samples_per_cycle,4
itic,cell_area_um2,8583.44
itic,core_area_um2,26832.6
itic,die_area_um2,27589
itic,excepted_endpoints,4400
itic,exceptions,26
itic,hold_slack_ns,0.006811
itic,max_delays_ns,15
itic,period_ns,1
itic,power_mw,60.8511
itic,setup_slack_ns,0.024769
itic,synth_cells,45466
itic,timed_endpoints,46591
itic,wire_length_um,370802
itic_1100,bench_err_latency_cycles,5
itic_1100,bench_latency_cycles,7
itic_1100,bench_samples_per_cycle,4
itic_1100,cell_area_um2,8705.43
itic_1100,core_area_um2,26832.6
itic_1100,die_area_um2,27589
itic_1100,excepted_endpoints,4478
itic_1100,exceptions,26
itic_1100,hold_slack_ns,0.008691
itic_1100,max_delays_ns,15.909
itic_1100,period_ns,0.909
itic_1100,power_mw,64.9062
itic_1100,samples_per_ns,4.40044
itic_1100,setup_slack_ns,0.023367
itic_1100,synth_cells,46314
itic_1100,timed_endpoints,46811
itic_1100,wire_length_um,381526
itic_eco1,bench_err_latency_cycles,5
itic_eco1,bench_latency_cycles,7
itic_eco1,bench_samples_per_cycle,4
itic_eco1,cell_area_um2,8616.66
itic_eco1,core_area_um2,26832.6
itic_eco1,die_area_um2,27589
itic_eco1,excepted_endpoints,4432
itic_eco1,exceptions,26
itic_eco1,hold_slack_ns,0.006932
itic_eco1,max_delays_ns,15
itic_eco1,period_ns,1
itic_eco1,power_mw,60.8784
itic_eco1,setup_slack_ns,0.024639
itic_eco1,synth_cells,46927
itic_eco1,timed_endpoints,46719
itic_eco1,wire_length_um,375579
