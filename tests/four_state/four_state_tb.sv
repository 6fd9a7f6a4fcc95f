// Four-state reset simulation
`timescale 1ns/1ps
module four_state_tb;

  logic           ck_lane = 1'b0;
  logic           aclk = 1'b0;
  logic [799:0]   pma_data;
  logic [7:0]     pma_signal_ok;
  logic           lane_rst_n;
  logic           aresetn;
  logic           bad_input = 1'b0;
  integer         checked = 0;
  integer         unknown = 0;
  integer         cycle;

  wire            fec_ck_half;
  wire [1599:0]   fec_data;
  wire [7:0]      fec_valid;
  wire [23:0]     fec_port;
  wire [7:0]      fec_marker;
  wire [23:0]     fec_marker_pos;
  wire            link_ck_half;
  wire [7:0]      link_up;
  wire [7:0]      link_fault;
  wire            axi_awready;
  wire            axi_wready;
  wire [1:0]      axi_bresp;
  wire            axi_bvalid;
  wire            axi_arready;
  wire [31:0]     axi_rdata;
  wire [1:0]      axi_rresp;
  wire            axi_rvalid;
  wire [15:0]     scan_out;

  rx_lane_allocator dut (
    .ck_lane       (ck_lane),
    .pma_data      (pma_data),
    .pma_signal_ok (pma_signal_ok),
    .fec_ck_half   (fec_ck_half),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_port      (fec_port),
    .fec_marker    (fec_marker),
    .fec_marker_pos(fec_marker_pos),
    .link_ck_half  (link_ck_half),
    .link_up       (link_up),
    .link_fault    (link_fault),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .axi_awaddr    (16'h0000),
    .axi_awprot    (3'b000),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_araddr    (16'h0000),
    .axi_arprot    (3'b000),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .lane_rst_n    (lane_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.4706 ck_lane = !ck_lane;
  always #0.9412 aclk = !aclk;

  // Known lane data with no markers
  always @(posedge ck_lane) begin
    pma_data <= {25{$random}};
  end

  // Control outputs, which must never be unknown after reset
  function automatic logic control_unknown();
    control_unknown = $isunknown({fec_ck_half, fec_valid, fec_port, fec_marker, fec_marker_pos,
                                  link_ck_half, link_up, link_fault,
                                  axi_awready, axi_wready, axi_bresp, axi_bvalid,
                                  axi_arready, axi_rresp, axi_rvalid, scan_out});
  endfunction

  initial begin
    if ($test$plusargs("bad_input")) begin
      bad_input = 1'b1;
    end
    lane_rst_n = bad_input;
    aresetn = bad_input;
    pma_signal_ok = 8'hff;

    // Hold both resets, then release. The bad input skips the reset pulse.
    if (!bad_input) begin
      $display("four-state: resets asserted");
      repeat (20) @(posedge ck_lane);
    end else begin
      $display("four-state: no reset pulse (bad input)");
    end
    lane_rst_n = 1'b1;
    aresetn = 1'b1;
    $display("four-state: resets released");

    // Allow every synchronizer to release
    repeat (40) @(posedge ck_lane);

    // Check control outputs for 400 cycles
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge ck_lane);
      checked = checked + 1;
      if (control_unknown()) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("four-state: unknown control output at %0t: valid %b up %b fault %b aw %b w %b ar %b b %b r %b",
                   $time, fec_valid, link_up, link_fault, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
        end
      end
    end

    $display("four-state: %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
