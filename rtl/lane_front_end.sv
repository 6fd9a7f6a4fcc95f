// Lane front end
module lane_front_end (
  input  logic         clk_lane,
  input  logic         lane_reset,
  input  logic         half_phase,
  input  logic         primed,
  input  logic [99:0]  pin_data,
  input  logic [19:0]  spacing,
  input  logic         contexts_active,
  output logic [199:0] word_data,
  output logic [3:0]   candidate_valid,
  output logic [11:0]  candidate_index,
  output logic [19:0]  candidate_number
);

  localparam logic [9:0] MARKER_0 = 10'h1C1;
  localparam logic [9:0] MARKER_1 = 10'h2B6;
  localparam logic [9:0] MARKER_2 = 10'h0F3;
  localparam logic [9:0] MARKER_3 = 10'h35A;
  localparam logic signed [21:0] HUNT_START = -22'sd160;

  logic [99:0]  pin_register;
  logic [8:0]   pin_tail;
  logic [108:0] window;
  logic [9:0]   offset_select;
  logic [99:0]  shifted;
  logic [99:0]  symbols;
  logic [99:0]  symbols_1;
  logic [99:0]  symbols_2;
  logic [99:0]  symbols_3;
  logic [399:0] span;
  logic [9:0]   hit_0;
  logic [9:0]   hit_1;
  logic [9:0]   hit_2;
  logic [9:0]   hit_3;
  logic [9:0]   hit_number;
  logic [9:0]   hit_0_new;
  logic [9:0]   hit_1_new;
  logic [9:0]   hit_2_new;
  logic [9:2]   hit_3_new;
  logic [9:6]   hit_number_new;
  logic [9:0]   hit_0_old;
  logic [9:4]   hit_1_old;
  logic [9:8]   hit_2_old;
  logic [9:0]   mark_now;
  logic [9:0]   mark_last;
  logic [19:0]  word_mark;
  logic signed [21:0] hunt_count;
  logic         hunt_due;
  logic [19:0]  spacing_copy;
  logic         count_high_greater;
  logic         count_high_equal;
  logic         count_low_reached;
  logic         marker_seen;

  // Register the pins and keep the tail of the last cycle
  always_ff @(posedge clk_lane) begin
    pin_register <= pin_data;
    pin_tail <= pin_register[99:91];
  end

  assign window = {pin_register, pin_tail};

  // Select 100 bits at the bit offset
  always_comb begin
    shifted = '0;
    for (int offset = 0; offset < 10; offset++) begin
      shifted = shifted | (window[offset +: 100] & {100{offset_select[offset]}});
    end
  end

  // Shift the symbol cycles along the compare window
  always_ff @(posedge clk_lane) begin
    symbols <= shifted;
    symbols_1 <= symbols;
    symbols_2 <= symbols_1;
    symbols_3 <= symbols_2;
  end

  // Compare every symbol with the marker symbols
  always_comb begin
    for (int position = 0; position < 10; position++) begin
      hit_0[position] = symbols[10*position +: 10] == MARKER_0;
      hit_1[position] = symbols[10*position +: 10] == MARKER_1;
      hit_2[position] = symbols[10*position +: 10] == MARKER_2;
      hit_3[position] = symbols[10*position +: 10] == MARKER_3;
      hit_number[position] = symbols[10*position+5 +: 5] == ~symbols[10*position +: 5];
    end
  end

  // Keep the hits that later starts still need
  always_ff @(posedge clk_lane) begin
    hit_0_new <= hit_0;
    hit_1_new <= hit_1;
    hit_2_new <= hit_2;
    hit_3_new <= hit_3[9:2];
    hit_number_new <= hit_number[9:6];
    hit_0_old <= hit_0_new;
    hit_1_old <= hit_1_new[9:4];
    hit_2_old <= hit_2_new[9:8];
  end

  // Find marker starts in the oldest of three symbol cycles
  always_comb begin
    for (int start = 0; start < 10; start++) begin
      mark_now[start] = hit_0_old[start];

      if (start <= 5) begin
        mark_now[start] = mark_now[start] & hit_1_old[start+4];
      end else begin
        mark_now[start] = mark_now[start] & hit_1_new[start-6];
      end

      if (start <= 1) begin
        mark_now[start] = mark_now[start] & hit_2_old[start+8];
      end else begin
        mark_now[start] = mark_now[start] & hit_2_new[start-2];
      end

      if (start <= 7) begin
        mark_now[start] = mark_now[start] & hit_3_new[start+2];
      end else begin
        mark_now[start] = mark_now[start] & hit_3[start-8];
      end

      if (start <= 3) begin
        mark_now[start] = mark_now[start] & hit_number_new[start+6];
      end else begin
        mark_now[start] = mark_now[start] & hit_number[start-4];
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    mark_last <= mark_now;
  end

  // Gather the word from the oldest stages so that its pattern marks are
  // complete as it is written, and each candidate takes the time of its word.
  // The newer half's marks come straight from the compare, not from a register.
  assign word_data = {symbols_2, symbols_3};
  assign word_mark = {mark_now, mark_last};

  // Pick each slot's candidate and its lane number symbol
  assign span = {symbols, symbols_1, symbols_2, symbols_3};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      candidate_valid[slot] = 1'b0;
      candidate_index[3*slot +: 3] = 3'd0;
      candidate_number[5*slot +: 5] = 5'd0;

      for (int index = 4; index >= 0; index--) begin
        if (word_mark[slot+4*index]) begin
          candidate_valid[slot] = primed;
          candidate_index[3*slot +: 3] = 3'(index);
          candidate_number[5*slot +: 5] = span[10*(slot+4*index+16) +: 5];
        end
      end
    end
  end

  // Note marks until the next half_phase update of the hunt timer. The timer
  // sees a mark up to two cycles late, which keeps the compare out of its path
  // and is small against the timeout.
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      marker_seen <= 1'b0;
    end else begin
      marker_seen <= (marker_seen && !half_phase) || (primed && mark_now != '0);
    end
  end

  // Step the bit offset while the lane finds no markers. The count starts at
  // -160 so that a step is due after S + 160 FEC-lane symbols (4S + 640
  // physical symbols) without a marker.
  //
  // The count moves only on half_phase edges, so its compare with the
  // spacing is registered in the cycle between. This takes the compare out of
  // the path from the ck_half spacing register to the offset. The spacing is
  // copied into a register beside the compare, and the compare is split at
  // bit 10, because a 22-bit ripple compare from the ck_half register in the
  // port manager missed the ck_lane period by up to 223 ps at SS.
  always_ff @(posedge clk_lane) begin
    spacing_copy <= spacing;
  end

  assign count_high_greater = $signed(hunt_count[21:10]) > $signed({2'b00, spacing_copy[19:10]});
  assign count_high_equal = hunt_count[21:10] == {2'b00, spacing_copy[19:10]};
  assign count_low_reached = hunt_count[9:0] >= spacing_copy[9:0];

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      hunt_due <= 1'b0;
    end else begin
      hunt_due <= count_high_greater || (count_high_equal && count_low_reached);
    end
  end

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      hunt_count <= HUNT_START;
      offset_select <= 10'd1;
    end else if (half_phase) begin
      if (contexts_active || marker_seen) begin
        hunt_count <= HUNT_START;
      end else if (hunt_due) begin
        hunt_count <= HUNT_START;
        offset_select <= {offset_select[8:0], offset_select[9]};
      end else begin
        hunt_count <= hunt_count + 22'sd5;
      end
    end
  end

endmodule
