// Lane alignment subsystem
module lane_align (
  input  logic          clk_lane,
  input  logic          clk_quarter,
  input  logic          lane_reset,
  input  logic          quarter_reset,
  input  logic          half_phase,
  input  logic          phase_next_odd,
  input  logic [1:0]    quarter_phase,
  input  logic          scan_en,
  input  logic [799:0]  pma_data,
  input  logic [7:0]    pma_signal_ok,
  input  logic [47:0]   lane_coarse_delay,
  input  logic [159:0]  lane_spacing,
  input  logic [7:0]    lane_relock,
  output logic [1599:0] deskew_data,
  output logic [159:0]  deskew_mark,
  output logic [31:0]   ctx_locked,
  output logic [159:0]  ctx_lane_number,
  output logic [767:0]  ctx_marker_time,
  output logic [7:0]    lane_signal_ok,
  output logic [6:0]    candidate_drop_count,
  output logic [15:0]   bad_marker_count,
  output logic [15:0]   lock_loss_count
);

  logic [5:0]    write_address;
  logic [23:0]   word_time;
  logic [23:0]   word_time_next;
  logic [20:0]   word_block_after;
  logic [15:0]   word_time_high_less;
  logic [15:0]   word_time_high_more;
  logic          primed;
  logic [6:0]    fill_count;
  logic [31:0]   context_clear;
  logic [31:0]   context_valid;
  logic [31:0]   ctx_active;
  logic [31:0]   candidate_valid;
  logic [95:0]   candidate_index;
  logic [159:0]  candidate_number;
  logic [3:0]    dispatch_valid;
  logic [11:0]   dispatch_context;
  logic [95:0]   dispatch_time;
  logic [19:0]   dispatch_number;
  logic [3:0]    dispatch_forced;
  logic [5:0]    drop_events;
  logic [45:0]   lock_read_data;
  logic [45:0]   skew_read_data;
  logic [11:0]   read_context;
  logic [3:0]    write_enable;
  logic [11:0]   write_context;
  logic [183:0]  lock_write_data;
  logic [183:0]  skew_write_data;
  logic [3:0]    write_valid;
  logic [3:0]    post_locked;
  logic [3:0]    post_active;
  logic [19:0]   post_number;
  logic [95:0]   post_time;
  logic [159:0]  grid_mark;
  logic [7:0]    engine_bad_events;
  logic [3:0]    engine_lock_loss;
  logic [15:0]   bad_now;
  logic [15:0]   loss_now;
  logic [5:0]    drops_last;
  logic [15:0]   bad_last;
  logic [15:0]   loss_last;
  logic          count_clock;
  logic          timer_phase;
  logic          candidate_phase;
  logic [7:0]    lane_phase;

  // Local copies of half_phase for the word timer, the candidate path and
  // each lane's front end and coarse deskew
  phase_copy u_timer_phase (
    .clock         (clk_lane),
    .phase_next_odd(phase_next_odd),
    .half_phase    (timer_phase)
  );

  phase_copy u_candidate_phase (
    .clock         (clk_lane),
    .phase_next_odd(phase_next_odd),
    .half_phase    (candidate_phase)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_phase
    phase_copy u_lane_phase (
      .clock         (clk_lane),
      .phase_next_odd(phase_next_odd),
      .half_phase    (lane_phase[lane])
    );
  end

  // Check that every copy follows half_phase, from the second ck_lane edge
  // on, when all of them have been loaded
  bit copies_loaded;

  always @(posedge clk_lane) begin
    assert (!copies_loaded || $isunknown(half_phase) || {timer_phase, candidate_phase, lane_phase} == {10{half_phase}});
    copies_loaded <= 1'b1;
  end

  // Register the signal detects
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      lane_signal_ok <= '0;
    end else begin
      lane_signal_ok <= pma_signal_ok;
    end
  end

  // Force a lane's contexts to hunt without signal or while it relocks
  always_comb begin
    for (int context_index = 0; context_index < 32; context_index++) begin
      context_clear[context_index] = lane_reset || !lane_signal_ok[context_index/4] || lane_relock[context_index/4];
    end
  end

  word_timer u_word_timer (
    .clk_lane           (clk_lane),
    .lane_reset         (lane_reset),
    .half_phase         (timer_phase),
    .write_address      (write_address),
    .word_time          (word_time),
    .word_time_next     (word_time_next),
    .word_block_after   (word_block_after),
    .word_time_high_less(word_time_high_less),
    .word_time_high_more(word_time_high_more),
    .primed             (primed),
    .fill_count         (fill_count)
  );

  // Front end and coarse deskew of each lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [199:0] word_data;

    lane_front_end u_front_end (
      .clk_lane        (clk_lane),
      .lane_reset      (lane_reset),
      .half_phase      (lane_phase[lane]),
      .primed          (primed),
      .pin_data        (pma_data[100*lane +: 100]),
      .spacing         (lane_spacing[20*lane +: 20]),
      .contexts_active (ctx_active[4*lane +: 4] != '0),
      .word_data       (word_data),
      .candidate_valid (candidate_valid[4*lane +: 4]),
      .candidate_index (candidate_index[12*lane +: 12]),
      .candidate_number(candidate_number[20*lane +: 20])
    );

    coarse_deskew u_coarse_deskew (
      .clk_lane     (clk_lane),
      .lane_reset   (lane_reset),
      .half_phase   (lane_phase[lane]),
      .scan_en      (scan_en),
      .write_address(write_address),
      .fill_count   (fill_count),
      .coarse_delay (lane_coarse_delay[6*lane +: 6]),
      .word_data    (word_data),
      .word_mark    (grid_mark[20*lane +: 20]),
      .deskew_data  (deskew_data[200*lane +: 200]),
      .deskew_mark  (deskew_mark[20*lane +: 20])
    );
  end

  candidate_path u_candidate_path (
    .clk_lane           (clk_lane),
    .lane_reset         (lane_reset),
    .quarter_reset      (quarter_reset),
    .half_phase         (candidate_phase),
    .quarter_phase      (quarter_phase),
    .scan_en            (scan_en),
    .candidate_valid    (candidate_valid),
    .candidate_index    (candidate_index),
    .candidate_number   (candidate_number),
    .word_time          (word_time),
    .word_time_high_less(word_time_high_less),
    .word_time_high_more(word_time_high_more),
    .dispatch_valid     (dispatch_valid),
    .dispatch_context   (dispatch_context),
    .dispatch_time      (dispatch_time),
    .dispatch_number    (dispatch_number),
    .dispatch_forced    (dispatch_forced),
    .drop_events        (drop_events)
  );

  // Lock engines, engine e serving lanes 2e and 2e+1
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    lock_engine #(
      .ENGINE(engine)
    ) u_lock_engine (
      .clk_lane        (clk_lane),
      .clk_quarter     (clk_quarter),
      .lane_reset      (lane_reset),
      .quarter_reset   (quarter_reset),
      .quarter_phase   (quarter_phase),
      .scan_en         (scan_en),
      .dispatch_valid  (dispatch_valid[engine]),
      .dispatch_context(dispatch_context[3*engine +: 3]),
      .dispatch_time   (dispatch_time[24*engine +: 24]),
      .dispatch_number (dispatch_number[5*engine +: 5]),
      .dispatch_forced (dispatch_forced[engine]),
      .word_time       (word_time),
      .spacing         (lane_spacing[40*engine +: 40]),
      .context_clear   (context_clear[8*engine +: 8]),
      .context_valid   (context_valid[8*engine +: 8]),
      .lock_read_data  (lock_read_data),
      .skew_read_data  (skew_read_data),
      .read_context    (read_context[3*engine +: 3]),
      .write_enable    (write_enable[engine]),
      .write_context   (write_context[3*engine +: 3]),
      .lock_write_data (lock_write_data[46*engine +: 46]),
      .skew_write_data (skew_write_data[46*engine +: 46]),
      .write_valid     (write_valid[engine]),
      .post_locked     (post_locked[engine]),
      .post_active     (post_active[engine]),
      .post_number     (post_number[5*engine +: 5]),
      .post_time       (post_time[24*engine +: 24]),
      .bad_events      (engine_bad_events[2*engine +: 2]),
      .lock_loss       (engine_lock_loss[engine])
    );
  end

  context_store u_context_store (
    .clk_lane       (clk_lane),
    .lane_reset     (lane_reset),
    .quarter_phase  (quarter_phase),
    .scan_en        (scan_en),
    .context_clear  (context_clear),
    .read_context   (read_context),
    .write_enable   (write_enable),
    .write_context  (write_context),
    .lock_write_data(lock_write_data),
    .skew_write_data(skew_write_data),
    .write_valid    (write_valid),
    .post_locked    (post_locked),
    .post_active    (post_active),
    .post_number    (post_number),
    .post_time      (post_time),
    .word_time_next (word_time_next),
    .word_block_after(word_block_after),
    .lane_spacing   (lane_spacing),
    .lock_read_data (lock_read_data),
    .skew_read_data (skew_read_data),
    .context_valid  (context_valid),
    .ctx_locked     (ctx_locked),
    .ctx_active     (ctx_active),
    .ctx_lane_number(ctx_lane_number),
    .ctx_marker_time(ctx_marker_time),
    .grid_mark      (grid_mark)
  );

  // Route the events of the engine in its write slot to its lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (quarter_phase == 2'(lane/2) && write_enable[lane/2] && write_valid[lane/2] && write_context[3*(lane/2)+2] == 1'(lane % 2)) begin
        bad_now[2*lane +: 2] = engine_bad_events[2*(lane/2) +: 2];
        loss_now[2*lane +: 2] = {1'b0, engine_lock_loss[lane/2]};
      end else begin
        bad_now[2*lane +: 2] = 2'd0;
        loss_now[2*lane +: 2] = 2'd0;
      end
    end
  end

  // Sum the events of both ck_lane cycles of each ck_half window
  always_ff @(posedge clk_lane) begin
    drops_last <= drop_events;
    bad_last <= bad_now;
    loss_last <= loss_now;
  end

  clock_gate u_count_gate (
    .clock      (clk_lane),
    .enable     (half_phase || lane_reset),
    .test_enable(scan_en),
    .gated_clock(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (lane_reset) begin
      candidate_drop_count <= '0;
      bad_marker_count <= '0;
      lock_loss_count <= '0;
    end else begin
      candidate_drop_count <= 7'(drops_last) + 7'(drop_events);

      for (int lane = 0; lane < 8; lane++) begin
        bad_marker_count[2*lane +: 2] <= bad_last[2*lane +: 2] + bad_now[2*lane +: 2];
        lock_loss_count[2*lane +: 2] <= loss_last[2*lane +: 2] + loss_now[2*lane +: 2];
      end
    end
  end

  // Check that the counts cross into ck_half only in their phase
  always @(posedge count_clock) begin
    assert (half_phase || lane_reset || scan_en);
  end

endmodule
