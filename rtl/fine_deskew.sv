// Rotation and fine deskew of one lane
module fine_deskew #(
  parameter int FINE_DEPTH = 6
) (
  input  logic         clock,
  input  logic [199:0] deskew_data,
  input  logic [19:0]  deskew_mark,
  input  logic [15:0]  fine_delay,
  input  logic [1:0]   rotation,
  output logic [199:0] lane_data,
  output logic [4:0]   lane_mark
);

  localparam int STREAM = FINE_DEPTH + 5;
  localparam int SHIFT_BITS = $clog2(FINE_DEPTH + 1);

  logic [49:0] slot_data [4];
  logic [4:0] slot_mark [4];
  logic [49:0] half_data [4];
  logic [4:0] half_mark [2];
  logic [49:0] turned_data [4];
  logic [4:0] turned_mark;
  logic [49:0] word_data [4];
  logic [4:0] word_mark;
  logic [FINE_DEPTH-1:0] mark_history;
  logic [STREAM-1:0] mark_stream;

  // Delay one bit plane by a whole number of symbols, oldest symbol in bit 0. Each stage rotates
  // rather than shifts, which needs no fill gates, and the wrapped bits are never selected at a
  // delay up to FINE_DEPTH.
  function automatic logic [4:0] delay_plane(input logic [STREAM-1:0] plane, input logic [SHIFT_BITS-1:0] amount);
    logic [STREAM-1:0] stage;

    stage = plane;

    for (int step = SHIFT_BITS - 1; step >= 0; step--) begin
      if (amount[step]) begin
        stage = (stage << (1 << step)) | (stage >> (STREAM - (1 << step)));
      end
    end

    return stage[FINE_DEPTH +: 5];
  endfunction

  // Gather the five symbols of each interleave slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar t = 0; t < 5; t++) begin : g_symbol
      assign slot_data[slot][10*t +: 10] = deskew_data[10*(4*t+slot) +: 10];
      assign slot_mark[slot][t] = deskew_mark[4*t+slot];
    end
  end

  // Rotate the slot of lane number 4i into column 0. This is done ahead of the word register, in
  // the ck_lane to ck_half path, so that only column 0 needs its marks delayed.
  for (genvar column = 0; column < 4; column++) begin : g_turn
    assign half_data[column] = rotation[1] ? slot_data[(column+2)%4] : slot_data[column];
    assign turned_data[column] = rotation[0] ? half_data[(column+1)%4] : half_data[column];
  end

  for (genvar column = 0; column < 2; column++) begin : g_turn_mark
    assign half_mark[column] = rotation[1] ? slot_mark[column+2] : slot_mark[column];
  end

  assign turned_mark = rotation[0] ? half_mark[1] : half_mark[0];

  // Capture the word, which is stable around the ck_half edge
  for (genvar column = 0; column < 4; column++) begin : g_word
    always_ff @(posedge clock) begin
      word_data[column] <= turned_data[column];
    end
  end

  always_ff @(posedge clock) begin
    word_mark <= turned_mark;
  end

  // Delay each column by its fine delay
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [10*FINE_DEPTH-1:0] history;
    logic [10*STREAM-1:0] stream;

    assign stream = {word_data[column], history};

    // Keep the newest symbols for the next word
    always_ff @(posedge clock) begin
      history <= stream[10*STREAM-1 -: 10*FINE_DEPTH];
    end

    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_plane
      logic [STREAM-1:0] plane;
      logic [4:0] delayed;

      for (genvar k = 0; k < STREAM; k++) begin : g_tap
        assign plane[k] = stream[10*k+bit_index];
      end

      assign delayed = delay_plane(plane, fine_delay[4*column +: SHIFT_BITS]);

      for (genvar t = 0; t < 5; t++) begin : g_out
        assign lane_data[10*(4*t+column)+bit_index] = delayed[t];
      end
    end
  end

  // Delay the marks of column 0 with their symbols
  assign mark_stream = {word_mark, mark_history};

  always_ff @(posedge clock) begin
    mark_history <= mark_stream[STREAM-1 -: FINE_DEPTH];
  end

  assign lane_mark = delay_plane(mark_stream, fine_delay[SHIFT_BITS-1:0]);

endmodule
