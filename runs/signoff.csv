name,figure,value
l1d_slice,bench_hit_bytes_per_cycle,64
l1d_slice,bench_hit_latency_cycles,8
l1d_slice,cell_area_um2,3322.11
l1d_slice,core_area_um2,7973.98
l1d_slice,die_area_um2,17414.3
l1d_slice,excepted_endpoints,0
l1d_slice,exceptions,2
l1d_slice,hold_slack_ns,0.012432
l1d_slice,period_ns,1
l1d_slice,power_mw,46.068
l1d_slice,setup_slack_ns,0.102587
l1d_slice,synth_cells,12393
l1d_slice,timed_endpoints,24510
l1d_slice,wire_length_um,232819
