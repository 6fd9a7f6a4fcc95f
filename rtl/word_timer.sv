// Shared word timebase
module word_timer (
  input  logic        clk_lane,
  input  logic        lane_reset,
  input  logic        half_phase,
  output logic [5:0]  write_address,
  output logic [23:0] word_time,
  output logic [23:0] word_time_next,
  output logic [20:0] word_block_after,
  output logic [15:0] word_time_high_less,
  output logic [15:0] word_time_high_more,
  output logic        primed,
  output logic [6:0]  fill_count
);

  logic [1:0] prime_count;

  // Count words, one per ck_half cycle
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      write_address <= '0;
      word_time <= '0;
      word_time_next <= 24'd5;
      word_block_after <= 21'd1;
      word_time_high_less <= '1;
      word_time_high_more <= 16'd1;
      prime_count <= '0;
      primed <= 1'b0;
      fill_count <= '0;
    end else if (half_phase) begin
      write_address <= write_address + 6'd1;
      word_time <= word_time + 24'd5;
      word_time_next <= word_time_next + 24'd5;

      // Keep the block of eight symbols after the next word time's for the
      // marker grid
      if (word_time_next[2:0] >= 3'd3) begin
        word_block_after <= word_block_after + 21'd1;
      end

      // Keep the upper time bits less one and plus one for the queue's
      // time rebuild
      if (word_time[7:0] >= 8'd251) begin
        word_time_high_less <= word_time_high_less + 16'd1;
        word_time_high_more <= word_time_high_more + 16'd1;
      end

      // Wait until the front-end pipeline holds only data sampled after reset
      if (prime_count != 2'd3) begin
        prime_count <= prime_count + 2'd1;
      end

      primed <= prime_count == 2'd3;

      // Count clean words in the deskew memories
      if (primed && fill_count != 7'd64) begin
        fill_count <= fill_count + 7'd1;
      end
    end
  end

endmodule
