{
  "top": "rx_lane_allocator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/deskew_ram.sv",
    "rtl/context_ram.sv",
    "rtl/queue_ram.sv",
    "rtl/prefix_or.sv",
    "rtl/phase_copy.sv",
    "rtl/word_timer.sv",
    "rtl/lane_front_end.sv",
    "rtl/coarse_deskew.sv",
    "rtl/candidate_path.sv",
    "rtl/lock_engine.sv",
    "rtl/context_store.sv",
    "rtl/lane_align.sv",
    "rtl/fine_deskew.sv",
    "rtl/crossbar.sv",
    "rtl/output_stage.sv",
    "rtl/port_manager.sv",
    "rtl/register_block.sv",
    "rtl/axi_slave.sv",
    "rtl/axi_bridge_half.sv",
    "rtl/port_align.sv",
    "rtl/rx_lane_allocator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ck_lane", "period_ns": 0.9411765, "target_ns": 0.9411765},
    {"port": "aclk", "period_ns": 1.882353, "target_ns": 1.882353},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rx_lane_allocator_tb",
    "files": ["tb/reference_model.sv", "tb/rx_lane_allocator_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=breakout",
      "+test=port_move",
      "+test=resets",
      "+test=skew",
      "+test=robustness",
      "+test=markers",
      "+test=fine_depth",
      "+test=registers",
      "+test=context_pipeline",
      "+test=signal_pulse",
      "+test=map_bounce"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/exceptions.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
