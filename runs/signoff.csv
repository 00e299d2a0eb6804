name,figure,value
blackbuck_cmd,bench_class128_cycles,1617
blackbuck_cmd,bench_class512_cycles,7983
blackbuck_cmd,bench_mixed_cycles,21013
blackbuck_cmd,bench_mixed_mean_cycles,1808.9
blackbuck_cmd,bench_pair16_cycles,3103
blackbuck_cmd,bench_pair16_mean_cycles,2483
blackbuck_cmd,bench_pair32_cycles,21022
blackbuck_cmd,bench_pair32_mean_cycles,21017
blackbuck_cmd,bench_pair8_cycles,627
blackbuck_cmd,bench_pair8_mean_cycles,455.5
blackbuck_cmd,cell_area_um2,42408.5
blackbuck_cmd,core_area_um2,119958
blackbuck_cmd,die_area_um2,121480
blackbuck_cmd,excepted_endpoints,8
blackbuck_cmd,exceptions,6
blackbuck_cmd,hold_slack_ns,-0.013023
blackbuck_cmd,max_delays_ns,0.952
blackbuck_cmd,period_ns,0.952
blackbuck_cmd,power_mw,198.743
blackbuck_cmd,setup_slack_ns,0.004999
blackbuck_cmd,synth_cells,215360
blackbuck_cmd,timed_endpoints,201104
blackbuck_cmd,wire_length_um,2.43912e+06
