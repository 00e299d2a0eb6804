name,figure,value
blackbuck_cmd,bench_mixed_cycles,21610
blackbuck_cmd,bench_mixed_mean_cycles,1268.1
blackbuck_cmd,bench_pair16_cycles,2751
blackbuck_cmd,bench_pair16_mean_cycles,2617.3
blackbuck_cmd,bench_pair32_cycles,21610
blackbuck_cmd,bench_pair32_mean_cycles,21133.7
blackbuck_cmd,bench_pair8_cycles,574
blackbuck_cmd,bench_pair8_mean_cycles,496.4
blackbuck_cmd,cell_area_um2,41505.2
blackbuck_cmd,core_area_um2,119958
blackbuck_cmd,die_area_um2,121480
blackbuck_cmd,excepted_endpoints,8
blackbuck_cmd,exceptions,6
blackbuck_cmd,hold_slack_ns,-0.010076
blackbuck_cmd,max_delays_ns,0.952
blackbuck_cmd,period_ns,0.952
blackbuck_cmd,power_mw,198.589
blackbuck_cmd,setup_slack_ns,-0.010314
blackbuck_cmd,synth_cells,209459
blackbuck_cmd,timed_endpoints,197294
blackbuck_cmd,wire_length_um,2.36923e+06
