// Scan shift testbench
module scan_shift_tb;

  parameter CHAINS = 16;
  parameter CYCLES = 1024;

  reg                scan_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = '0;
  wire [CHAINS-1:0]  scan_out;
  reg  [CHAINS-1:0]  patterns [0:CYCLES-1];
  reg  [1023:0]      pattern_file;
  reg  [1023:0]      record_file;
  integer            record;
  integer            cycle;

  // Shift mode with every functional clock and input held low and the
  // resets released
  rx_lane_allocator u_dut (
    .ck_lane      (1'b0),
    .pma_data     ('0),
    .pma_signal_ok('0),
    .fec_ck_half  (),
    .fec_data     (),
    .fec_valid    (),
    .fec_port     (),
    .fec_marker   (),
    .fec_marker_pos(),
    .link_ck_half (),
    .link_up      (),
    .link_fault   (),
    .aclk         (1'b0),
    .aresetn      (1'b1),
    .axi_awaddr   ('0),
    .axi_awprot   ('0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    ('0),
    .axi_wstrb    ('0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   ('0),
    .axi_arprot   ('0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .lane_rst_n   (1'b1),
    .scan_clk     (scan_clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("record=%s", record_file)) begin
      $display("scan-shift: ERROR +patterns= and +record= are required");
      $finish;
    end
    $readmemb(pattern_file, patterns);
    record = $fopen(record_file, "w");

    // Change scan_in in the low phase, record both ports just before the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #2 scan_in = patterns[cycle];
      #2 $fdisplay(record, "%b %b", scan_in, scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("scan-shift: %0d of %0d cycles", cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(record);
    $display("scan-shift: shift done");
    $finish;
  end

endmodule
