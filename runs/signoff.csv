name,figure,value
distributor,bench_bins_per_cycle,32
distributor,bench_loop_latency_cycles,12
distributor,cell_area_um2,3131.81
distributor,core_area_um2,5549.96
distributor,die_area_um2,5699.96
distributor,excepted_endpoints,0
distributor,exceptions,2
distributor,hold_slack_ns,0.003934
distributor,period_ns,0.8888
distributor,power_mw,8.50191
distributor,setup_slack_ns,0.073319
distributor,synth_cells,21738
distributor,timed_endpoints,7848
distributor,wire_length_um,198614
distributor_1200,bench_bins_per_cycle,32
distributor_1200,bench_loop_latency_cycles,12
distributor_1200,cell_area_um2,3131.81
distributor_1200,core_area_um2,5549.96
distributor_1200,die_area_um2,5699.96
distributor_1200,excepted_endpoints,0
distributor_1200,exceptions,2
distributor_1200,hold_slack_ns,0.003934
distributor_1200,period_ns,0.8333
distributor_1200,power_mw,9.00089
distributor_1200,setup_slack_ns,0.055819
distributor_1200,synth_cells,21738
distributor_1200,timed_endpoints,7848
distributor_1200,wire_length_um,198614
lane,bench_bins_per_cycle,32
lane,bench_loop_latency_cycles,12
lane,cell_area_um2,3511.87
lane,core_area_um2,7813.95
lane,die_area_um2,7850.81
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006055
lane,period_ns,0.8888
lane,power_mw,35.8568
lane,setup_slack_ns,0.080941
lane,synth_cells,21635
lane,timed_endpoints,13224
lane,wire_length_um,112173
lane_1200,bench_bins_per_cycle,32
lane_1200,bench_loop_latency_cycles,12
lane_1200,cell_area_um2,3511.87
lane_1200,core_area_um2,7813.95
lane_1200,die_area_um2,7850.81
lane_1200,excepted_endpoints,0
lane_1200,exceptions,2
lane_1200,hold_slack_ns,0.006055
lane_1200,period_ns,0.8333
lane_1200,power_mw,37.411
lane_1200,setup_slack_ns,0.025441
lane_1200,synth_cells,21635
lane_1200,timed_endpoints,13224
lane_1200,wire_length_um,112173
top,bench_bins_per_cycle,32
top,bench_loop_latency_cycles,12
top,cell_area_um2,2587.59
top,core_area_um2,54688.6
top,die_area_um2,54876.9
top,excepted_endpoints,2568
top,exceptions,16
top,hold_slack_ns,0.002943
top,max_delays_ns,0.8888
top,period_ns,0.8888
top,power_mw,94.0988
top,setup_slack_ns,0.050184
top,synth_cells,10763
top,timed_endpoints,14412
top,wire_length_um,325022
top_1200,bench_bins_per_cycle,32
top_1200,bench_loop_latency_cycles,12
top_1200,cell_area_um2,2587.59
top_1200,core_area_um2,54688.6
top_1200,die_area_um2,54876.9
top_1200,excepted_endpoints,2568
top_1200,exceptions,16
top_1200,hold_slack_ns,0.002943
top_1200,max_delays_ns,0.8333
top_1200,period_ns,0.8333
top_1200,power_mw,94.9201
top_1200,setup_slack_ns,0.021022
top_1200,synth_cells,10763
top_1200,timed_endpoints,14412
top_1200,wire_length_um,325022
top_b0,bench_bins_per_cycle,32
top_b0,bench_loop_latency_cycles,12
top_b0,cell_area_um2,2590.18
top_b0,core_area_um2,49216.4
top_b0,die_area_um2,49385.8
top_b0,excepted_endpoints,2568
top_b0,exceptions,16
top_b0,hold_slack_ns,0.001601
top_b0,max_delays_ns,0.8888
top_b0,period_ns,0.8888
top_b0,power_mw,94.08
top_b0,setup_slack_ns,0.054452
top_b0,synth_cells,10763
top_b0,timed_endpoints,14412
top_b0,wire_length_um,307696
top_b0_1200,bench_bins_per_cycle,32
top_b0_1200,bench_loop_latency_cycles,12
top_b0_1200,cell_area_um2,2590.18
top_b0_1200,core_area_um2,49216.4
top_b0_1200,die_area_um2,49385.8
top_b0_1200,excepted_endpoints,2568
top_b0_1200,exceptions,16
top_b0_1200,hold_slack_ns,0.001601
top_b0_1200,max_delays_ns,0.8333
top_b0_1200,period_ns,0.8333
top_b0_1200,power_mw,94.9001
top_b0_1200,setup_slack_ns,0.020374
top_b0_1200,synth_cells,10763
top_b0_1200,timed_endpoints,14412
top_b0_1200,wire_length_um,307696
