// Receive lane allocator
module rx_lane_allocator #(
  parameter int FINE_DEPTH = 6
) (
  input  logic           ck_lane,
  input  logic [799:0]   pma_data,
  input  logic [7:0]     pma_signal_ok,

  output logic           fec_ck_half,
  output logic [1599:0]  fec_data,
  output logic [7:0]     fec_valid,
  output logic [23:0]    fec_port,
  output logic [7:0]     fec_marker,
  output logic [23:0]    fec_marker_pos,

  output logic           link_ck_half,
  output logic [7:0]     link_up,
  output logic [7:0]     link_fault,

  input  logic           aclk,
  input  logic           aresetn,
  input  logic [15:0]    axi_awaddr,
  input  logic [2:0]     axi_awprot,
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  output logic [1:0]     axi_bresp,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  input  logic [15:0]    axi_araddr,
  input  logic [2:0]     axi_arprot,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp,
  output logic           axi_rvalid,
  input  logic           axi_rready,

  input  logic           lane_rst_n,
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic           clk_lane;
  logic           clk_half;
  logic           clk_quarter;
  logic           clk_axi;
  logic           lane_reset;
  logic           half_reset;
  logic           quarter_reset;
  logic           axi_reset;
  logic           bridge_reset;
  logic           lane_reset_axi;
  logic           half_phase;
  logic           phase_next_odd;
  logic [1:0]     quarter_phase;

  logic [1599:0]  deskew_data;
  logic [159:0]   deskew_mark;
  logic [31:0]    ctx_locked;
  logic [159:0]   ctx_lane_number;
  logic [767:0]   ctx_marker_time;
  logic [7:0]     lane_signal_ok;
  logic [6:0]     candidate_drop_count;
  logic [15:0]    bad_marker_count;
  logic [15:0]    lock_loss_count;
  logic [47:0]    lane_coarse_delay;
  logic [159:0]   lane_spacing;
  logic [7:0]     lane_relock;

  // Clocks and resets
  clock_reset u_clock_reset (
    .ck_lane       (ck_lane),
    .aclk          (aclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .lane_rst_n    (lane_rst_n),
    .aresetn       (aresetn),
    .clk_lane      (clk_lane),
    .clk_half      (clk_half),
    .clk_quarter   (clk_quarter),
    .clk_axi       (clk_axi),
    .lane_reset    (lane_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .axi_reset     (axi_reset),
    .bridge_reset  (bridge_reset),
    .lane_reset_axi(lane_reset_axi),
    .half_phase    (half_phase),
    .phase_next_odd(phase_next_odd),
    .quarter_phase (quarter_phase)
  );

  // Forwarded ck_half
  assign fec_ck_half = clk_half;
  assign link_ck_half = clk_half;

  // Lane side
  lane_align u_lane_align (
    .clk_lane            (clk_lane),
    .clk_quarter         (clk_quarter),
    .lane_reset          (lane_reset),
    .quarter_reset       (quarter_reset),
    .half_phase          (half_phase),
    .phase_next_odd      (phase_next_odd),
    .quarter_phase       (quarter_phase),
    .scan_en             (scan_en),
    .pma_data            (pma_data),
    .pma_signal_ok       (pma_signal_ok),
    .deskew_data         (deskew_data),
    .deskew_mark         (deskew_mark),
    .ctx_locked          (ctx_locked),
    .ctx_lane_number     (ctx_lane_number),
    .ctx_marker_time     (ctx_marker_time),
    .lane_signal_ok      (lane_signal_ok),
    .candidate_drop_count(candidate_drop_count),
    .bad_marker_count    (bad_marker_count),
    .lock_loss_count     (lock_loss_count),
    .lane_coarse_delay   (lane_coarse_delay),
    .lane_spacing        (lane_spacing),
    .lane_relock         (lane_relock)
  );

  // Port side
  port_align #(
    .FINE_DEPTH(FINE_DEPTH)
  ) u_port_align (
    .clk_half            (clk_half),
    .clk_axi             (clk_axi),
    .half_reset          (half_reset),
    .bridge_reset        (bridge_reset),
    .axi_reset           (axi_reset),
    .lane_reset_axi      (lane_reset_axi),
    .scan_en             (scan_en),
    .deskew_data         (deskew_data),
    .deskew_mark         (deskew_mark),
    .ctx_locked          (ctx_locked),
    .ctx_lane_number     (ctx_lane_number),
    .ctx_marker_time     (ctx_marker_time),
    .lane_signal_ok      (lane_signal_ok),
    .candidate_drop_count(candidate_drop_count),
    .bad_marker_count    (bad_marker_count),
    .lock_loss_count     (lock_loss_count),
    .lane_coarse_delay   (lane_coarse_delay),
    .lane_spacing        (lane_spacing),
    .lane_relock         (lane_relock),
    .fec_data            (fec_data),
    .fec_valid           (fec_valid),
    .fec_port            (fec_port),
    .fec_marker          (fec_marker),
    .fec_marker_pos      (fec_marker_pos),
    .link_up             (link_up),
    .link_fault          (link_fault),
    .axi_awaddr          (axi_awaddr),
    .axi_awprot          (axi_awprot),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arprot          (axi_arprot),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready)
  );

  // Chains are stitched in the layout
  assign scan_out = 16'h0000;

endmodule
