name,figure,value
rx_lane_allocator,bench_lane_bits_per_cycle,800
rx_lane_allocator,bench_latency_cycles,10
rx_lane_allocator,cell_area_um2,16453.3
rx_lane_allocator,core_area_um2,57134.9
rx_lane_allocator,die_area_um2,58236
rx_lane_allocator,excepted_endpoints,4502
rx_lane_allocator,exceptions,25
rx_lane_allocator,hold_slack_ns,0.005008
rx_lane_allocator,max_delays_ns,1.88235
rx_lane_allocator,multicycles,15
rx_lane_allocator,period_ns,0.941176
rx_lane_allocator,power_mw,127.718
rx_lane_allocator,setup_slack_ns,0.014892
rx_lane_allocator,synth_cells,98826
rx_lane_allocator,timed_endpoints,75802
rx_lane_allocator,wire_length_um,1.13224e+06
