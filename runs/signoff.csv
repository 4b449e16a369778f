name,figure,value
distributor,bench_bins_per_cycle,32
distributor,bench_loop_latency_cycles,12
distributor,cell_area_um2,3137.97
distributor,core_area_um2,5549.96
distributor,die_area_um2,5699.96
distributor,excepted_endpoints,0
distributor,exceptions,2
distributor,hold_slack_ns,0.007289
distributor,period_ns,0.8888
distributor,power_mw,8.55696
distributor,setup_slack_ns,0.076066
distributor,synth_cells,21733
distributor,timed_endpoints,7848
distributor,wire_length_um,189674
lane,bench_bins_per_cycle,32
lane,bench_loop_latency_cycles,12
lane,cell_area_um2,3481.86
lane,core_area_um2,7813.95
lane,die_area_um2,7850.81
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006304
lane,period_ns,0.8888
lane,power_mw,35.7131
lane,setup_slack_ns,0.024099
lane,synth_cells,21149
lane,timed_endpoints,13224
lane,wire_length_um,113179
top,bench_bins_per_cycle,32
top,bench_loop_latency_cycles,12
top,cell_area_um2,2467.01
top,core_area_um2,54688.6
top,die_area_um2,54876.9
top,excepted_endpoints,2568
top,exceptions,16
top,hold_slack_ns,0.003794
top,max_delays_ns,0.8888
top,period_ns,0.8888
top,power_mw,86.1691
top,setup_slack_ns,0.043511
top,synth_cells,10819
top,timed_endpoints,14396
top,wire_length_um,316807
top_b0,bench_bins_per_cycle,32
top_b0,bench_loop_latency_cycles,12
top_b0,cell_area_um2,2469.37
top_b0,core_area_um2,49216.4
top_b0,die_area_um2,49385.8
top_b0,excepted_endpoints,2568
top_b0,exceptions,16
top_b0,hold_slack_ns,0.001754
top_b0,max_delays_ns,0.8888
top_b0,period_ns,0.8888
top_b0,power_mw,86.1554
top_b0,setup_slack_ns,0.026321
top_b0,synth_cells,10819
top_b0,timed_endpoints,14396
top_b0,wire_length_um,299503
