name,figure,value
rx_lane_allocator,bench_lane_bits_per_cycle,800
rx_lane_allocator,bench_latency_cycles,9
rx_lane_allocator,cell_area_um2,15327.8
rx_lane_allocator,core_area_um2,57134.9
rx_lane_allocator,die_area_um2,58236
rx_lane_allocator,excepted_endpoints,4506
rx_lane_allocator,exceptions,25
rx_lane_allocator,hold_slack_ns,0.003094
rx_lane_allocator,max_delays_ns,1.88235
rx_lane_allocator,multicycles,15
rx_lane_allocator,period_ns,0.941176
rx_lane_allocator,power_mw,124.611
rx_lane_allocator,setup_slack_ns,0.016151
rx_lane_allocator,synth_cells,93985
rx_lane_allocator,timed_endpoints,71390
rx_lane_allocator,wire_length_um,1.09014e+06
