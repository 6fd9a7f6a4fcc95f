// Coarse deskew of one lane
module coarse_deskew (
  input  logic         clk_lane,
  input  logic         lane_reset,
  input  logic         half_phase,
  input  logic         scan_en,
  input  logic [5:0]   write_address,
  input  logic [6:0]   fill_count,
  input  logic [5:0]   coarse_delay,
  input  logic [199:0] word_data,
  input  logic [19:0]  word_mark,
  output logic [199:0] deskew_data,
  output logic [19:0]  deskew_mark
);

  logic [5:0]   read_address;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;
  logic         read_clean;
  logic         read_clock;

  // Read the word written delay words before the last one. The write address
  // has already moved past the last word, so the offset is -1 - delay.
  assign read_address = write_address + ~coarse_delay;
  assign ram_address = half_phase ? write_address : read_address;

  // Write in the first ck_lane cycle of a word and read in the second
  deskew_ram u_ram (
    .clock       (clk_lane),
    .write_enable(half_phase),
    .address     (ram_address),
    .write_data  ({36'd0, word_mark, word_data}),
    .read_data   (ram_read_data)
  );

  // Trust marks only in words written since reset
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      read_clean <= 1'b0;
    end else if (!half_phase) begin
      read_clean <= {1'b0, coarse_delay} < fill_count;
    end
  end

  // Register the read word in the middle of the ck_half period
  clock_gate u_read_gate (
    .clock      (clk_lane),
    .enable     (half_phase),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    deskew_data <= ram_read_data[199:0];
    deskew_mark <= ram_read_data[219:200] & {20{read_clean}};
  end

  // Check that the read register crosses into ck_half only in its phase
  always @(posedge read_clock) begin
    assert (half_phase || lane_reset || scan_en);
  end

endmodule
