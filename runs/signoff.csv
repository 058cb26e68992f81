name,figure,value
l1d,bench_hit_bytes_per_cycle,64
l1d,bench_hit_latency_cycles,8
l1d,cell_area_um2,9130.49
l1d,cell_power_mw,12.8572
l1d,core_area_um2,203383
l1d,die_area_um2,203404
l1d,excepted_endpoints,280
l1d,exceptions,12
l1d,hold_slack_ns,0.002258
l1d,max_delays_ns,1
l1d,period_ns,1
l1d,power_mw,381.681
l1d,setup_slack_ns,0.054263
l1d,synth_cells,31237
l1d,timed_endpoints,67488
l1d,wire_length_um,1.45778e+06
l1d_1100,bench_hit_bytes_per_cycle,64
l1d_1100,bench_hit_latency_cycles,8
l1d_1100,cell_area_um2,9198
l1d_1100,cell_power_mw,14.2392
l1d_1100,core_area_um2,203383
l1d_1100,die_area_um2,203404
l1d_1100,excepted_endpoints,376
l1d_1100,exceptions,12
l1d_1100,hold_slack_ns,0.004174
l1d_1100,max_delays_ns,0.909
l1d_1100,period_ns,0.909
l1d_1100,power_mw,417.661
l1d_1100,setup_slack_ns,0.012292
l1d_1100,synth_cells,31853
l1d_1100,timed_endpoints,67620
l1d_1100,wire_length_um,1.50743e+06
l1d_base,bench_hit_bytes_per_cycle,64
l1d_base,bench_hit_latency_cycles,8
l1d_base,cell_area_um2,9238.24
l1d_base,cell_power_mw,12.9411
l1d_base,core_area_um2,203383
l1d_base,die_area_um2,203404
l1d_base,excepted_endpoints,379
l1d_base,exceptions,12
l1d_base,hold_slack_ns,0.009067
l1d_base,max_delays_ns,1
l1d_base,period_ns,1
l1d_base,power_mw,381.744
l1d_base,setup_slack_ns,0.066776
l1d_base,synth_cells,31638
l1d_base,timed_endpoints,67712
l1d_base,wire_length_um,1.49956e+06
l1d_eco,bench_hit_bytes_per_cycle,64
l1d_eco,bench_hit_latency_cycles,8
l1d_eco,cell_area_um2,9172.28
l1d_eco,cell_power_mw,12.7867
l1d_eco,core_area_um2,203383
l1d_eco,die_area_um2,203404
l1d_eco,excepted_endpoints,376
l1d_eco,exceptions,12
l1d_eco,hold_slack_ns,0.002261
l1d_eco,max_delays_ns,1
l1d_eco,period_ns,1
l1d_eco,power_mw,381.611
l1d_eco,setup_slack_ns,0.053374
l1d_eco,synth_cells,31505
l1d_eco,timed_endpoints,67620
l1d_eco,wire_length_um,1.4642e+06
l1d_metal,bench_hit_bytes_per_cycle,64
l1d_metal,bench_hit_latency_cycles,8
l1d_metal,cell_area_um2,9259.38
l1d_metal,cell_power_mw,13.0302
l1d_metal,core_area_um2,203383
l1d_metal,die_area_um2,203404
l1d_metal,excepted_endpoints,379
l1d_metal,exceptions,12
l1d_metal,hold_slack_ns,0.008981
l1d_metal,max_delays_ns,1
l1d_metal,period_ns,1
l1d_metal,power_mw,381.826
l1d_metal,setup_slack_ns,0.036489
l1d_metal,synth_cells,31367
l1d_metal,timed_endpoints,67704
l1d_metal,wire_length_um,1.50018e+06
l1d_slice,bench_hit_bytes_per_cycle,64
l1d_slice,bench_hit_latency_cycles,8
l1d_slice,cell_area_um2,3073.1
l1d_slice,cell_power_mw,3.40495
l1d_slice,core_area_um2,7973.98
l1d_slice,die_area_um2,17414.3
l1d_slice,excepted_endpoints,0
l1d_slice,exceptions,2
l1d_slice,hold_slack_ns,0.007273
l1d_slice,period_ns,1
l1d_slice,power_mw,46.103
l1d_slice,setup_slack_ns,0.149012
l1d_slice,synth_cells,12393
l1d_slice,timed_endpoints,24510
l1d_slice,wire_length_um,253954
l1d_slice_1100,bench_hit_bytes_per_cycle,64
l1d_slice_1100,bench_hit_latency_cycles,8
l1d_slice_1100,cell_area_um2,3040.6
l1d_slice_1100,cell_power_mw,3.59732
l1d_slice_1100,core_area_um2,7973.98
l1d_slice_1100,die_area_um2,17414.3
l1d_slice_1100,excepted_endpoints,0
l1d_slice_1100,exceptions,2
l1d_slice_1100,hold_slack_ns,0.002974
l1d_slice_1100,period_ns,0.909
l1d_slice_1100,power_mw,50.4277
l1d_slice_1100,setup_slack_ns,0.042198
l1d_slice_1100,synth_cells,12367
l1d_slice_1100,timed_endpoints,24510
l1d_slice_1100,wire_length_um,245708
l1d_slice_base,bench_hit_bytes_per_cycle,64
l1d_slice_base,bench_hit_latency_cycles,8
l1d_slice_base,cell_area_um2,3097.49
l1d_slice_base,cell_power_mw,3.40936
l1d_slice_base,core_area_um2,7973.98
l1d_slice_base,die_area_um2,17414.3
l1d_slice_base,excepted_endpoints,0
l1d_slice_base,exceptions,2
l1d_slice_base,hold_slack_ns,0.007711
l1d_slice_base,period_ns,1
l1d_slice_base,power_mw,46.1003
l1d_slice_base,setup_slack_ns,0.155596
l1d_slice_base,synth_cells,12865
l1d_slice_base,timed_endpoints,24518
l1d_slice_base,wire_length_um,252507
