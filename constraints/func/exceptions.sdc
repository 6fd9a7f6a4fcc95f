# Functional exceptions

# Reset pins
# Bound lane_rst_n and aresetn to one ck_half period from the pin. Each
# clears two-stage synchronizers asynchronously and releases through two
# more stages (ck_lane and aclk for lane_rst_n, aclk and ck_half for
# aresetn). In ck_half and ck_quarter lane_rst_n clears only the release
# flags, whose inputs it has already cleared, so they stay low when it
# releases. No clock edge applies to them.
set reset_ports [get_ports {lane_rst_n aresetn}]
set_max_delay 1882.353 -ignore_clock_latency -from $reset_ports
# Drop the hold half of the same bound
set_false_path -hold -from $reset_ports

# AXI bridge, aclk to ck_half
# Bound the request toggle and the access it carries to one aclk period. The
# toggle passes a two-flop synchronizer in ck_half, and the slave holds the
# access registers until the acknowledge comes back.
set slave_to_bridge [get_cells {u_port_align.u_axi_slave.request$* u_port_align.u_axi_slave.access_*}]
set_max_delay 1882.353 -ignore_clock_latency -from $slave_to_bridge -to [get_clocks ck_half]
# Drop the hold half of the same bound
set_false_path -hold -from $slave_to_bridge -to [get_clocks ck_half]

# AXI bridge, ck_half to aclk
# Bound the acknowledge, the ready flag, the held response and the ck_quarter
# release flag of the lane reset to one aclk period. The flags pass
# synchronizers in aclk, and the response stays unchanged until the next
# access.
set bridge_to_slave [get_cells {u_port_align.u_axi_bridge_half.acknowledge$* u_port_align.u_axi_bridge_half.half_ready$*
  u_port_align.u_axi_bridge_half.response_* u_clock_reset.u_quarter_sync.released$*}]
set_max_delay 1882.353 -ignore_clock_latency -from $bridge_to_slave -to [get_clocks aclk]
# Drop the hold half of the same bound
set_false_path -hold -from $bridge_to_slave -to [get_clocks aclk]

# Deskew read registers and event counts, ck_lane to ck_half
# half_phase loads these ck_lane registers at the edge in the middle of a
# ck_half period, so they never change at a ck_half edge. Move the hold check
# off the coincident edge by one ck_lane cycle. Setup keeps its default of one
# ck_lane cycle, which is all the time the silicon has.
set read_registers [get_cells {u_lane_align.g_lane[*].u_coarse_deskew.deskew_data[* u_lane_align.g_lane[*].u_coarse_deskew.deskew_mark[*
  u_lane_align.candidate_drop_count[* u_lane_align.bad_marker_count[* u_lane_align.lock_loss_count[*}]
set_multicycle_path 1 -hold -start -from $read_registers -to [get_clocks ck_half]

# Dispatch registers into the lock engines, ck_lane to ck_quarter
# quarter_phase 0 loads the dispatch registers of engines 0 and 1 one
# ck_lane cycle after the ck_quarter edge, three cycles before the engines
# take them. Allow three cycles, with the hold check on the ck_quarter edge.
set first_dispatch [get_cells {u_lane_align.u_candidate_path.dispatch_0[* u_lane_align.u_candidate_path.dispatch_1[*}]
set_multicycle_path 3 -setup -start -from $first_dispatch -to [get_clocks ck_quarter]
set_multicycle_path 2 -hold -start -from $first_dispatch -to [get_clocks ck_quarter]
# quarter_phase 1 loads engine 2's dispatch register one edge later, which
# leaves two cycles
set second_dispatch [get_cells {u_lane_align.u_candidate_path.dispatch_2[*}]
set_multicycle_path 2 -setup -start -from $second_dispatch -to [get_clocks ck_quarter]
set_multicycle_path 1 -hold -start -from $second_dispatch -to [get_clocks ck_quarter]

# Lock engine candidates into the working registers, ck_quarter to ck_lane
# Engine e copies its ck_quarter candidate into ck_lane working registers
# when quarter_phase equals e, that is e + 1 ck_lane cycles after the
# ck_quarter edge. Allow those cycles to engines 1 to 3, with the hold check
# on the ck_quarter edge.
foreach engine {1 2 3} {
  set engine_name "u_lane_align.g_engine\[$engine\].u_lock_engine"
  set candidate [get_cells "$engine_name.candidate_* $engine_name.sweep_context\[*"]
  set working [get_cells "$engine_name.work_*"]
  set_multicycle_path [expr {$engine + 1}] -setup -end -from $candidate -to $working
  set_multicycle_path $engine -hold -end -from $candidate -to $working
}

# Lock engine update, ck_lane
# The working registers load when quarter_phase equals the engine's read
# slot and the write-back registers three ck_lane cycles later, in its
# write-back slot. Allow three cycles, with the hold check on the load edge.
# The write-back number and expected time registers take the names of the
# posted results they drive.
set working [get_cells {u_lane_align.g_engine[*].u_lock_engine.work_*}]
set write_back [get_cells {u_lane_align.g_engine[*].u_lock_engine.write_* u_lane_align.g_engine[*].u_lock_engine.post_number[*
  u_lane_align.g_engine[*].u_lock_engine.post_time[* u_lane_align.g_engine[*].u_lock_engine.bad_events[*
  u_lane_align.g_engine[*].u_lock_engine.lock_loss$*}]
set_multicycle_path 3 -setup -from $working -to $write_back
set_multicycle_path 2 -hold -from $working -to $write_back
# The context words are captured one slot after the read, two cycles before
# the write-back. Allow two cycles, with the hold check on the load edge.
set captured [get_cells {u_lane_align.g_engine[*].u_lock_engine.state[* u_lane_align.g_engine[*].u_lock_engine.known_number[*
  u_lane_align.g_engine[*].u_lock_engine.bad_count[* u_lane_align.g_engine[*].u_lock_engine.verify_count$*
  u_lane_align.g_engine[*].u_lock_engine.expected_time[*}]
set_multicycle_path 2 -setup -from $captured -to $write_back
set_multicycle_path 1 -hold -from $captured -to $write_back

# Scan chain ports
# Bound the chain inputs and outputs like asynchronous pins. scan_en is held
# low, so no flop takes its scan input, and the chain outputs are read only in
# shift mode, but the chains cross every domain at the ports.
set scan_ports [get_ports {scan_in[*]}]
set_max_delay 1882.353 -ignore_clock_latency -from $scan_ports
# Drop the hold half of the same bound
set_false_path -hold -from $scan_ports
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 1882.353 -ignore_clock_latency -to $scan_outputs
# Drop the hold half of the same bound
set_false_path -hold -to $scan_outputs
