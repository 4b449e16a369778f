name,figure,value
distributor,bench_bins_per_cycle,32
distributor,bench_loop_latency_cycles,12
distributor,cell_area_um2,3112.04
distributor,core_area_um2,5324.97
distributor,die_area_um2,5474.96
distributor,excepted_endpoints,0
distributor,exceptions,2
distributor,hold_slack_ns,0.008212
distributor,period_ns,0.8888
distributor,power_mw,8.57742
distributor,setup_slack_ns,0.072906
distributor,synth_cells,21733
distributor,timed_endpoints,7812
distributor,wire_length_um,193681
lane,bench_bins_per_cycle,32
lane,bench_loop_latency_cycles,12
lane,cell_area_um2,3498.28
lane,core_area_um2,7698.24
lane,die_area_um2,7743.6
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.007961
lane,period_ns,0.8888
lane,power_mw,35.7282
lane,setup_slack_ns,0.0213
lane,synth_cells,21149
lane,timed_endpoints,13176
lane,wire_length_um,113935
top,bench_bins_per_cycle,32
top,bench_loop_latency_cycles,12
top,cell_area_um2,2588.65
top,core_area_um2,53556.7
top,die_area_um2,53737
top,excepted_endpoints,2552
top,exceptions,16
top,hold_slack_ns,0.00819
top,max_delays_ns,0.8888
top,period_ns,0.8888
top,power_mw,156.896
top,setup_slack_ns,0.027202
top,synth_cells,10646
top,timed_endpoints,14276
top,wire_length_um,297744
