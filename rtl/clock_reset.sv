// Clocks, resets and phase enables
module clock_reset #(
  parameter int LANE_RESET_STRETCH = 16
) (
  input  logic       ck_lane,
  input  logic       aclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       lane_rst_n,
  input  logic       aresetn,
  output logic       clk_lane,
  output logic       clk_half,
  output logic       clk_quarter,
  output logic       clk_axi,
  output logic       lane_reset,
  output logic       half_reset,
  output logic       quarter_reset,
  output logic       axi_reset,
  output logic       bridge_reset,
  output logic       lane_reset_axi,
  output logic       half_phase,
  output logic       phase_next_odd,
  output logic [1:0] quarter_phase
);

  logic       lane_released;
  logic       quarter_released;
  logic       divider_clear;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] enable_hold;
  logic       enable_held;
  logic       half_enable;
  logic       quarter_enable;
  logic       half_gate_enable;
  logic       quarter_gate_enable;
  logic       axi_reset_in_half;
  logic       unused_half_releasing;
  logic       unused_quarter_releasing;
  logic       unused_axi_releasing;
  logic       unused_bridge_releasing;
  logic       unused_lane_axi_releasing;
  logic       unused_half_released;
  logic       unused_axi_released;
  logic       unused_bridge_released;
  logic       unused_lane_axi_released;

  // Root clock muxes
  clock_mux u_lane_mux (
    .functional_clock(ck_lane),
    .test_clock      (scan_clk),
    .select_test     (scan_mode),
    .clock           (clk_lane)
  );

  clock_mux u_axi_mux (
    .functional_clock(aclk),
    .test_clock      (scan_clk),
    .select_test     (scan_mode),
    .clock           (clk_axi)
  );

  // Lane domain reset, held for at least LANE_RESET_STRETCH ck_lane cycles
  // after lane_rst_n asserts, so that the divided domains apply their own
  // resets at three or more of their edges before the divider clear and the
  // ck_lane release
  reset_sync #(
    .STRETCH(LANE_RESET_STRETCH)
  ) u_lane_sync (
    .clock         (clk_lane),
    .async_reset_n (lane_rst_n),
    .release_in    (1'b1),
    .master_reset  (1'b0),
    .scan_mode     (scan_mode),
    .reset         (lane_reset),
    .releasing     (divider_clear),
    .released      (lane_released)
  );

  // Phase counter, cleared one cycle before the lane domain releases. Its
  // flops are ordinary ck_lane scan flops.
  assign phase_next = divider_clear ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk_lane) begin
    phase <= phase_next;
  end

  // The clear holds both gate enables low in its own cycle and the three
  // after it, so that the first divided edge after a clear comes a full
  // ck_quarter period after the last edge before it, with defined enables in
  // a four-state simulation
  always_ff @(posedge clk_lane) begin
    if (divider_clear) begin
      enable_hold <= 2'd2;
    end else if (enable_hold != 2'd0) begin
      enable_hold <= enable_hold - 2'd1;
    end
  end

  assign enable_held = divider_clear || enable_hold != 2'd0;

  // Gate enables, one cycle ahead: ck_half passes the ck_lane pulse after
  // which phase is even and ck_quarter the one after which it is 0
  always_ff @(posedge clk_lane) begin
    half_enable <= !enable_held && phase_next[0];
    quarter_enable <= !enable_held && phase_next == 2'd3;
  end

  assign half_gate_enable = half_enable && !divider_clear;
  assign quarter_gate_enable = quarter_enable && !divider_clear;

  // Phase enables. The low bit of the next phase also leaves the unit, so
  // that lane_align can register local copies of half_phase beside its loads.
  always_ff @(posedge clk_lane) begin
    half_phase <= !phase_next[0];
  end

  assign phase_next_odd = phase_next[0];

  assign quarter_phase = phase;

  // Divided clocks from integrated clock gates on the lane mux output. The
  // test enable is scan_en, so that the gates pass scan_clk in shift and
  // follow the phase counter in capture.
  clock_gate u_half_gate (
    .clock      (clk_lane),
    .enable     (half_gate_enable),
    .test_enable(scan_en),
    .gated_clock(clk_half)
  );

  clock_gate u_quarter_gate (
    .clock      (clk_lane),
    .enable     (quarter_gate_enable),
    .test_enable(scan_en),
    .gated_clock(clk_quarter)
  );

  // Divided domains follow the lane domain
  reset_sync #(
    .DERIVED_CLOCK(1'b1)
  ) u_half_sync (
    .clock         (clk_half),
    .async_reset_n (lane_rst_n),
    .release_in    (lane_released),
    .master_reset  (lane_reset),
    .scan_mode     (scan_mode),
    .reset         (half_reset),
    .releasing     (unused_half_releasing),
    .released      (unused_half_released)
  );

  reset_sync #(
    .DERIVED_CLOCK(1'b1)
  ) u_quarter_sync (
    .clock         (clk_quarter),
    .async_reset_n (lane_rst_n),
    .release_in    (lane_released),
    .master_reset  (lane_reset),
    .scan_mode     (scan_mode),
    .reset         (quarter_reset),
    .releasing     (unused_quarter_releasing),
    .released      (quarter_released)
  );

  // AXI domain reset
  reset_sync u_axi_sync (
    .clock         (clk_axi),
    .async_reset_n (aresetn),
    .release_in    (1'b1),
    .master_reset  (1'b0),
    .scan_mode     (scan_mode),
    .reset         (axi_reset),
    .releasing     (unused_axi_releasing),
    .released      (unused_axi_released)
  );

  // Bridge half in ck_half, reset by either pin
  reset_sync u_bridge_sync (
    .clock         (clk_half),
    .async_reset_n (aresetn),
    .release_in    (1'b1),
    .master_reset  (1'b0),
    .scan_mode     (scan_mode),
    .reset         (axi_reset_in_half),
    .releasing     (unused_bridge_releasing),
    .released      (unused_bridge_released)
  );

  assign bridge_reset = half_reset || axi_reset_in_half;

  // Lane reset as seen by the AXI side
  // Release it from the ck_quarter flag. ck_quarter releases after ck_half,
  // so the slave sees the lane domains out of reset only once all three are.
  reset_sync u_lane_axi_sync (
    .clock         (clk_axi),
    .async_reset_n (lane_rst_n),
    .release_in    (quarter_released),
    .master_reset  (1'b0),
    .scan_mode     (scan_mode),
    .reset         (lane_reset_axi),
    .releasing     (unused_lane_axi_releasing),
    .released      (unused_lane_axi_released)
  );

endmodule
