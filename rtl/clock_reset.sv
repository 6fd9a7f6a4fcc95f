// Clocks, resets and phase enables
module clock_reset (
  input  logic       ck_lane,
  input  logic       aclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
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
  output logic [1:0] quarter_phase
);

  logic       lane_released;
  logic       quarter_released;
  logic       divider_clear;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       half_clock_divided;
  logic       quarter_clock_divided;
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

  // Lane domain reset
  reset_sync u_lane_sync (
    .clock         (clk_lane),
    .async_reset_n (lane_rst_n),
    .release_in    (1'b1),
    .scan_mode     (scan_mode),
    .reset         (lane_reset),
    .releasing     (divider_clear),
    .released      (lane_released)
  );

  // Divider counter, cleared one cycle before the lane domain releases
  assign phase_next = divider_clear ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk_lane) begin
    phase <= phase_next;
  end

  // Divided clock flops
  // These toggle rather than decode phase, so that synthesis cannot merge
  // them with the phase enables and hang data loads on a clock net.
  always_ff @(posedge clk_lane) begin
    if (divider_clear) begin
      half_clock_divided <= 1'b1;
      quarter_clock_divided <= 1'b1;
    end else begin
      half_clock_divided <= !half_clock_divided;
      if (!half_clock_divided) begin
        quarter_clock_divided <= !quarter_clock_divided;
      end
    end
  end

  // Phase enables
  always_ff @(posedge clk_lane) begin
    half_phase <= !phase_next[0];
  end

  assign quarter_phase = phase;

  // Divided clock muxes
  clock_mux u_half_mux (
    .functional_clock(half_clock_divided),
    .test_clock      (scan_clk),
    .select_test     (scan_mode),
    .clock           (clk_half)
  );

  clock_mux u_quarter_mux (
    .functional_clock(quarter_clock_divided),
    .test_clock      (scan_clk),
    .select_test     (scan_mode),
    .clock           (clk_quarter)
  );

  // Divided domains release after the lane domain
  reset_sync u_half_sync (
    .clock         (clk_half),
    .async_reset_n (lane_rst_n),
    .release_in    (lane_released),
    .scan_mode     (scan_mode),
    .reset         (half_reset),
    .releasing     (unused_half_releasing),
    .released      (unused_half_released)
  );

  reset_sync u_quarter_sync (
    .clock         (clk_quarter),
    .async_reset_n (lane_rst_n),
    .release_in    (lane_released),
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
    .scan_mode     (scan_mode),
    .reset         (lane_reset_axi),
    .releasing     (unused_lane_axi_releasing),
    .released      (unused_lane_axi_released)
  );

endmodule
