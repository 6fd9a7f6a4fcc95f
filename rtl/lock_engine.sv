// Lock engine for two lanes
module lock_engine #(
  parameter int ENGINE = 0
) (
  input  logic        clk_lane,
  input  logic        clk_quarter,
  input  logic        lane_reset,
  input  logic        quarter_reset,
  input  logic [1:0]  quarter_phase,
  input  logic        scan_en,
  input  logic        dispatch_valid,
  input  logic [2:0]  dispatch_context,
  input  logic [23:0] dispatch_time,
  input  logic [4:0]  dispatch_number,
  input  logic        dispatch_forced,
  input  logic [23:0] word_time,
  input  logic [39:0] spacing,
  input  logic [7:0]  context_clear,
  input  logic [7:0]  context_valid,
  input  logic [45:0] lock_read_data,
  input  logic [45:0] skew_read_data,
  output logic [2:0]  read_context,
  output logic        write_enable,
  output logic [2:0]  write_context,
  output logic [45:0] lock_write_data,
  output logic [45:0] skew_write_data,
  output logic        write_valid,
  output logic        post_locked,
  output logic        post_active,
  output logic [4:0]  post_number,
  output logic [23:0] post_time,
  output logic [1:0]  bad_events,
  output logic        lock_loss
);

  localparam logic [1:0] READ_PHASE = 2'(ENGINE);
  localparam logic [1:0] CAPTURE_PHASE = 2'(ENGINE + 1);
  localparam logic [1:0] WRITE_BACK_PHASE = 2'(ENGINE + 3);
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;
  // Count a marker as missed 120 FEC-lane symbols after its expected time. A
  // sweep in a free slot found the engine's queue region empty, so a candidate
  // still on its way has a word at most 39 ck_lane cycles (100 symbols) old.
  // A forced sweep can pass a full region, whose candidates reach their read
  // up to 111 cycles (280 symbols) after their word, so it waits 300 symbols.
  localparam logic [23:0] GRACE = 24'd120;
  localparam logic [23:0] FORCED_GRACE = 24'd300;

  logic        candidate_valid;
  logic [2:0]  candidate_context;
  logic [23:0] candidate_time;
  logic [4:0]  candidate_number;
  logic        candidate_forced;
  logic [2:0]  sweep_context;
  logic        work_clock;
  logic        capture_clock;
  logic        write_back_clock;
  logic        work_valid;
  logic        work_candidate;
  logic [2:0]  work_context;
  logic [23:0] work_time;
  logic [4:0]  work_number;
  logic [19:0] work_spacing;
  logic        work_forced;
  logic        work_forward;
  logic        work_context_valid;
  logic        killed;
  logic [9:0]  lock_word;
  logic [23:0] skew_word;
  logic [1:0]  state;
  logic [4:0]  known_number;
  logic [1:0]  bad_count;
  logic        verify_count;
  logic [23:0] expected_time;
  logic [23:0] time_next;
  logic [23:0] expected_next;
  logic [23:0] elapsed;
  logic        late;
  logic        on_time;
  logic        number_match;
  logic [2:0]  bad_total;
  logic [2:0]  bad_missed;
  logic [1:0]  bad_marked;
  logic        lost_marked;
  logic [1:0]  bad_swept;
  logic        lost_swept;
  logic [1:0]  next_state;
  logic [4:0]  next_number;
  logic [1:0]  next_bad;
  logic        next_verify;
  logic [23:0] next_expected;
  logic [1:0]  events;
  logic        loss;
  logic [1:0]  write_state;
  logic [4:0]  write_number;
  logic [1:0]  write_bad;
  logic        write_verify;
  logic [23:0] write_expected;

  // Take one candidate per ck_quarter cycle, else sweep the next context
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      candidate_valid <= 1'b0;
      sweep_context <= '0;
    end else begin
      candidate_valid <= dispatch_valid;

      if (!candidate_valid) begin
        sweep_context <= sweep_context + 3'd1;
      end
    end

    candidate_context <= dispatch_context;
    candidate_time <= dispatch_time;
    candidate_number <= dispatch_number;
    candidate_forced <= dispatch_forced;
  end

  assign read_context = candidate_valid ? candidate_context : sweep_context;

  // Copy the operation into ck_lane working registers in the read slot
  clock_gate u_work_gate (
    .clock      (clk_lane),
    .enable     (quarter_phase == READ_PHASE || lane_reset),
    .test_enable(scan_en),
    .gated_clock(work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (lane_reset) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= 1'b1;
    end

    work_candidate <= candidate_valid;
    work_context <= read_context;
    work_time <= candidate_valid ? candidate_time : word_time;
    work_number <= candidate_number;
    work_spacing <= read_context[2] ? spacing[39:20] : spacing[19:0];
    work_forced <= candidate_forced;

    // Forward the write-back of the last operation, which lands on this edge
    work_forward <= write_enable && write_context == read_context;
    work_context_valid <= (write_enable && write_context == read_context) ? write_valid : context_valid[read_context];
  end

  // Follow clears of the context while its update is in flight
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      killed <= 1'b1;
    end else if (quarter_phase == READ_PHASE) begin
      killed <= context_clear[read_context];
    end else begin
      killed <= killed || context_clear[work_context];
    end
  end

  // Capture the context words, which the next slot's read replaces
  clock_gate u_capture_gate (
    .clock      (clk_lane),
    .enable     (quarter_phase == CAPTURE_PHASE),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  assign lock_word = work_forward ? lock_write_data[9:0] : lock_read_data[9:0];
  assign skew_word = work_forward ? skew_write_data[23:0] : skew_read_data[23:0];

  always_ff @(posedge capture_clock) begin
    state <= work_context_valid ? lock_word[1:0] : HUNT;
    known_number <= work_context_valid ? lock_word[6:2] : 5'd0;
    bad_count <= work_context_valid ? lock_word[8:7] : 2'd0;
    verify_count <= work_context_valid && lock_word[9];
    expected_time <= work_context_valid ? skew_word : 24'd0;
  end

  // Compare the marker with the expected time, allowing one missed marker
  assign time_next = work_time + 24'(work_spacing);
  assign expected_next = expected_time + 24'(work_spacing);
  assign elapsed = work_time - expected_time;
  assign late = !elapsed[23] && elapsed > (work_forced ? FORCED_GRACE : GRACE);
  assign on_time = late ? work_time == expected_next : work_time == expected_time;
  assign number_match = work_number == known_number;
  assign bad_total = 3'(bad_count) + 3'd1 + 3'(late);
  assign bad_missed = 3'(bad_count) + 3'd1;
  assign bad_marked = bad_total[1:0];
  assign lost_marked = bad_total[2];
  assign bad_swept = bad_missed[1:0];
  assign lost_swept = bad_missed[2];

  // Step the lock state
  always_comb begin
    next_state = state == LOCK || state == VERIFY ? state : HUNT;
    next_number = known_number;
    next_bad = bad_count;
    next_verify = verify_count;
    next_expected = expected_time;
    events = 2'd0;
    loss = 1'b0;

    if (work_candidate) begin
      case (state)
        VERIFY: begin
          next_expected = time_next;

          if (work_time == expected_time && number_match) begin
            next_verify = 1'b1;

            if (verify_count) begin
              next_state = LOCK;
              next_bad = 2'd0;
            end
          end else begin
            next_number = work_number;
            next_verify = 1'b0;
            events = 2'd1;
          end
        end

        LOCK: begin
          // Count a marker missed since the last sweep before taking the
          // good one, so that it can still be the fourth bad marker in a row
          if (on_time && number_match && late && lost_swept) begin
            next_state = HUNT;
            next_bad = 2'd0;
            events = 2'd1;
            loss = 1'b1;
          end else if (on_time && number_match) begin
            next_bad = 2'd0;
            next_expected = time_next;
            events = 2'(late);
          end else begin
            events = 2'd1 + 2'(late);
            next_bad = bad_marked;

            if (on_time) begin
              next_expected = time_next;
            end else if (late) begin
              next_expected = expected_next;
            end

            if (lost_marked) begin
              next_state = HUNT;
              next_bad = 2'd0;
              loss = 1'b1;
            end
          end
        end

        default: begin
          next_state = VERIFY;
          next_number = work_number;
          next_bad = 2'd0;
          next_verify = 1'b0;
          next_expected = time_next;
        end
      endcase
    end else if (late && state == VERIFY) begin
      next_state = HUNT;
      events = 2'd1;
    end else if (late && state == LOCK) begin
      events = 2'd1;
      next_bad = bad_swept;
      next_expected = expected_next;

      if (lost_swept) begin
        next_state = HUNT;
        next_bad = 2'd0;
        loss = 1'b1;
      end
    end
  end

  // Load the write-back registers three cycles after the read. The paths from
  // the working registers (setup 3) and the captured context (setup 2) into
  // them are multicycle, qualified by quarter_phase. The path from killed is not.
  clock_gate u_write_back_gate (
    .clock      (clk_lane),
    .enable     (quarter_phase == WRITE_BACK_PHASE || lane_reset),
    .test_enable(scan_en),
    .gated_clock(write_back_clock)
  );

  always_ff @(posedge write_back_clock) begin
    if (lane_reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= work_valid;
    end

    write_context <= work_context;
    write_valid <= !(killed || context_clear[work_context]);
    write_state <= next_state;
    write_number <= next_number;
    write_bad <= next_bad;
    write_verify <= next_verify;
    write_expected <= next_expected;
    bad_events <= events;
    lock_loss <= loss;
  end

  assign lock_write_data = {36'd0, write_verify, write_bad, write_number, write_state};
  assign skew_write_data = {22'd0, write_expected};

  // Post the results with the write
  // Every write-back in lock posts the number and the next expected marker
  // time, also after a missed or bad marker, so that the posted times of a
  // port stay on its marker grid. Hunt and verify post neither, so both keep
  // the values of the last lock.
  assign post_locked = write_valid && write_state == LOCK;
  assign post_active = write_valid && write_state != HUNT;
  assign post_number = write_number;
  assign post_time = write_expected;

  // Check that the update registers load only in their slots
  always @(posedge work_clock) begin
    assert (quarter_phase == READ_PHASE || lane_reset || scan_en);
  end

  always @(posedge capture_clock) begin
    assert (quarter_phase == CAPTURE_PHASE || lane_reset || scan_en);
  end

  always @(posedge write_back_clock) begin
    assert (quarter_phase == WRITE_BACK_PHASE || lane_reset || scan_en);
  end

endmodule
