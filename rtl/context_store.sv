// Context memories and posted results
module context_store (
  input  logic         clk_lane,
  input  logic         lane_reset,
  input  logic [1:0]   quarter_phase,
  input  logic         scan_en,
  input  logic [31:0]  context_clear,
  input  logic [11:0]  read_context,
  input  logic [3:0]   write_enable,
  input  logic [11:0]  write_context,
  input  logic [183:0] lock_write_data,
  input  logic [183:0] skew_write_data,
  input  logic [3:0]   write_valid,
  input  logic [3:0]   post_locked,
  input  logic [3:0]   post_active,
  input  logic [19:0]  post_number,
  input  logic [95:0]  post_time,
  input  logic [23:0]  word_time_next,
  input  logic [20:0]  word_block_after,
  input  logic [159:0] lane_spacing,
  output logic [45:0]  lock_read_data,
  output logic [45:0]  skew_read_data,
  output logic [31:0]  context_valid,
  output logic [31:0]  ctx_locked,
  output logic [31:0]  ctx_active,
  output logic [159:0] ctx_lane_number,
  output logic [767:0] ctx_marker_time,
  output logic [159:0] grid_mark
);

  logic [1:0]  slot_engine;
  logic [4:0]  read_address;
  logic [4:0]  write_address;
  logic        slot_write;
  logic [31:0] posting;

  // Give the macro ports to the engine whose slot this is
  assign slot_engine = quarter_phase;
  assign read_address = {slot_engine, read_context[3*slot_engine +: 3]};
  assign write_address = {slot_engine, write_context[3*slot_engine +: 3]};
  assign slot_write = write_enable[slot_engine];

  context_ram u_lock_ram (
    .clock        (clk_lane),
    .read_address (read_address),
    .write_enable (slot_write),
    .write_address(write_address),
    .write_data   (lock_write_data[46*slot_engine +: 46]),
    .read_data    (lock_read_data)
  );

  context_ram u_skew_ram (
    .clock        (clk_lane),
    .read_address (read_address),
    .write_enable (slot_write),
    .write_address(write_address),
    .write_data   (skew_write_data[46*slot_engine +: 46]),
    .read_data    (skew_read_data)
  );

  // Find the context that the slot's write-back posts to
  always_comb begin
    for (int context_index = 0; context_index < 32; context_index++) begin
      posting[context_index] = slot_write && write_address == 5'(context_index);
    end
  end

  // Hold the context-valid flags, the lock states and the posted results
  always_ff @(posedge clk_lane) begin
    for (int context_index = 0; context_index < 32; context_index++) begin
      if (context_clear[context_index]) begin
        context_valid[context_index] <= 1'b0;
        ctx_locked[context_index] <= 1'b0;
        ctx_active[context_index] <= 1'b0;
      end else if (posting[context_index]) begin
        context_valid[context_index] <= write_valid[context_index/8];
        ctx_locked[context_index] <= post_locked[context_index/8];
        ctx_active[context_index] <= post_active[context_index/8];
      end
    end
  end

  for (genvar context_index = 0; context_index < 32; context_index++) begin : g_post
    localparam int ENGINE = context_index / 8;

    logic        post_clock;
    logic [4:0]  lane_number;
    logic [23:0] marker_time;

    clock_gate u_post_gate (
      .clock      (clk_lane),
      .enable     ((posting[context_index] && post_locked[ENGINE]) || lane_reset),
      .test_enable(scan_en),
      .gated_clock(post_clock)
    );

    always_ff @(posedge post_clock) begin
      if (lane_reset) begin
        lane_number <= '0;
        marker_time <= '0;
      end else begin
        lane_number <= post_number[5*ENGINE +: 5];
        marker_time <= post_time[24*ENGINE +: 24];
      end
    end

    assign ctx_lane_number[5*context_index +: 5] = lane_number;
    assign ctx_marker_time[24*context_index +: 24] = marker_time;
  end

  // Hold each lane's marker grid, posted by its context with a lane number 4i.
  // Only that context's marks reach fec_marker, as the rotation puts it in
  // column 0.
  for (genvar lane = 0; lane < 8; lane++) begin : g_grid
    localparam int ENGINE = lane / 2;

    logic        grid_post;
    logic        grid_clock;
    logic [1:0]  grid_slot;
    logic [23:0] grid_time;
    logic [23:0] grid_next;
    logic [12:0] grid_low;
    logic [11:0] grid_high;
    logic [7:0]  spacing_high;
    logic        time_block;
    logic        time_block_after;
    logic        time_borrow;
    logic [2:0]  time_symbol;
    logic        next_block;
    logic        next_block_after;
    logic        next_borrow;
    logic [2:0]  next_symbol;
    logic        time_in_word;
    logic        next_in_word;
    logic [4:0]  grid_hit;

    assign grid_post = slot_write && write_address[4:2] == 3'(lane) && post_locked[ENGINE] && post_number[5*ENGINE +: 2] == 2'd0;

    clock_gate u_grid_gate (
      .clock      (clk_lane),
      .enable     (grid_post || lane_reset),
      .test_enable(scan_en),
      .gated_clock(grid_clock)
    );

    always_ff @(posedge grid_clock) begin
      if (lane_reset) begin
        grid_slot <= '0;
        grid_time <= '0;
      end else begin
        grid_slot <= write_address[1:0];
        grid_time <= post_time[24*ENGINE +: 24];
      end
    end

    // Keep the grid point one spacing later, for a marker that has passed but
    // is not yet handled. A missed marker or a full queue can take longer
    // than a period to handle. The spacing is added in two registered
    // halves, since a 24-bit ripple add from the ck_half spacing register
    // missed the ck_lane period by 160 ps at SS.
    always_ff @(posedge clk_lane) begin
      grid_low <= {1'b0, grid_time[11:0]} + {1'b0, lane_spacing[20*lane +: 12]};
      grid_high <= grid_time[23:12];
      spacing_high <= lane_spacing[20*lane+12 +: 8];
      grid_next <= {grid_high + 12'(spacing_high) + 12'(grid_low[12]), grid_low[11:0]};
    end

    // Mark the grid points one word ahead, in two registered steps. The word
    // times change only as a word is written, so the second step, loaded every
    // cycle, holds the marks of the word that half_phase writes. A point up to
    // four symbols into a word lies in the word time's block of eight or, when
    // its low bits are below the word time's, in the block after.
    always_ff @(posedge clk_lane) begin
      time_block <= grid_time[23:3] == word_time_next[23:3];
      time_block_after <= grid_time[23:3] == word_block_after;
      {time_borrow, time_symbol} <= {1'b0, grid_time[2:0]} - {1'b0, word_time_next[2:0]};
      next_block <= grid_next[23:3] == word_time_next[23:3];
      next_block_after <= grid_next[23:3] == word_block_after;
      {next_borrow, next_symbol} <= {1'b0, grid_next[2:0]} - {1'b0, word_time_next[2:0]};
    end

    assign time_in_word = time_symbol <= 3'd4 && (time_borrow ? time_block_after : time_block);
    assign next_in_word = next_symbol <= 3'd4 && (next_borrow ? next_block_after : next_block);

    always_ff @(posedge clk_lane) begin
      for (int t = 0; t < 5; t++) begin
        grid_hit[t] <= ctx_locked[4*lane + grid_slot] && ((time_in_word && time_symbol == 3'(t)) || (next_in_word && next_symbol == 3'(t)));
      end
    end

    for (genvar t = 0; t < 5; t++) begin : g_symbol
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign grid_mark[20*lane + 4*t + slot] = grid_hit[t] && grid_slot == 2'(slot);
      end
    end
  end

endmodule
