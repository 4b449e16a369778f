name,figure,value
distributor,bench_bins_per_cycle,32
distributor,bench_loop_latency_cycles,12
distributor,cell_area_um2,3113.05
distributor,core_area_um2,5549.96
distributor,die_area_um2,5699.96
distributor,excepted_endpoints,0
distributor,exceptions,2
distributor,hold_slack_ns,0.007363
distributor,period_ns,0.8888
distributor,power_mw,8.58005
distributor,setup_slack_ns,0.074877
distributor,synth_cells,21733
distributor,timed_endpoints,7812
distributor,wire_length_um,189158
lane,bench_bins_per_cycle,32
lane,bench_loop_latency_cycles,12
lane,cell_area_um2,3475.39
lane,core_area_um2,7813.95
lane,die_area_um2,7850.81
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005679
lane,period_ns,0.8888
lane,power_mw,35.7666
lane,setup_slack_ns,0.030285
lane,synth_cells,21149
lane,timed_endpoints,13176
lane,wire_length_um,112983
top,bench_bins_per_cycle,32
top,bench_loop_latency_cycles,12
top,cell_area_um2,2440.01
top,core_area_um2,54688.6
top,die_area_um2,54876.9
top,excepted_endpoints,2552
top,exceptions,16
top,hold_slack_ns,0.001912
top,max_delays_ns,0.8888
top,period_ns,0.8888
top,power_mw,86.0939
top,setup_slack_ns,0.022038
top,synth_cells,10773
top,timed_endpoints,14276
top,wire_length_um,309033
top_b0,bench_bins_per_cycle,32
top_b0,bench_loop_latency_cycles,12
top_b0,cell_area_um2,2445.78
top_b0,core_area_um2,49216.4
top_b0,die_area_um2,49385.8
top_b0,excepted_endpoints,2552
top_b0,exceptions,16
top_b0,hold_slack_ns,0.001617
top_b0,max_delays_ns,0.8888
top_b0,period_ns,0.8888
top_b0,power_mw,86.0934
top_b0,setup_slack_ns,0.022038
top_b0,synth_cells,10773
top_b0,timed_endpoints,14276
top_b0,wire_length_um,292219
