name,figure,value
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
