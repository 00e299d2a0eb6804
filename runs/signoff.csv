name,figure,value
blackbuck_cmd,bench_mixed_cycles,21739
blackbuck_cmd,bench_mixed_mean_cycles,1309.1
blackbuck_cmd,bench_pair16_cycles,2818
blackbuck_cmd,bench_pair16_mean_cycles,2689.6
blackbuck_cmd,bench_pair32_cycles,21869
blackbuck_cmd,bench_pair32_mean_cycles,21356
blackbuck_cmd,bench_pair8_cycles,585
blackbuck_cmd,bench_pair8_mean_cycles,528
blackbuck_cmd,cell_area_um2,39415.8
blackbuck_cmd,core_area_um2,119958
blackbuck_cmd,die_area_um2,121480
blackbuck_cmd,excepted_endpoints,8
blackbuck_cmd,exceptions,6
blackbuck_cmd,hold_slack_ns,-0.079983
blackbuck_cmd,max_delays_ns,0.952
blackbuck_cmd,period_ns,0.952
blackbuck_cmd,power_mw,185.112
blackbuck_cmd,setup_slack_ns,-0.098394
blackbuck_cmd,synth_cells,209570
blackbuck_cmd,timed_endpoints,197580
blackbuck_cmd,wire_length_um,2.38192e+06
