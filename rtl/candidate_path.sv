// Marker candidate path
module candidate_path (
  input  logic         clk_lane,
  input  logic         lane_reset,
  input  logic         quarter_reset,
  input  logic         half_phase,
  input  logic [1:0]   quarter_phase,
  input  logic         scan_en,
  input  logic [31:0]  candidate_valid,
  input  logic [95:0]  candidate_index,
  input  logic [159:0] candidate_number,
  input  logic [23:0]  word_time,
  input  logic [15:0]  word_time_high_less,
  input  logic [15:0]  word_time_high_more,
  output logic [3:0]   dispatch_valid,
  output logic [11:0]  dispatch_context,
  output logic [95:0]  dispatch_time,
  output logic [19:0]  dispatch_number,
  output logic [3:0]   dispatch_forced,
  output logic [5:0]   drop_events
);

  localparam int DISPATCH_WIDTH = 34;
  localparam int RUN_LIMIT = 8;

  logic [31:0]  offered;
  logic [31:0]  accepted;
  logic [31:0]  dropped;
  logic [31:0]  pending_valid;
  logic [31:0]  pending_wrapped;
  logic         word_wrap;
  logic [95:0]  pending_index;
  logic [255:0] pending_base;
  logic [159:0] pending_number;
  logic [31:0]  request;
  logic [31:0]  above_last;
  logic [31:0]  masked_request;
  logic [31:0]  masked_below;
  logic [31:0]  request_below;
  logic [31:0]  grant;
  logic         grant_valid;
  logic [4:0]   grant_source;
  logic [2:0]   grant_index;
  logic [7:0]   grant_base;
  logic [4:0]   grant_number;
  logic [23:0]  lane_drops;
  logic [5:0]   drops_low;
  logic [5:0]   drops_high;
  logic [5:0]   drops_now;
  logic [1:0]   grant_engine;
  logic         region_full;
  logic         queue_write;
  logic         full_drop;
  logic         time_borrow;
  logic [8:0]   entry_low;
  logic [15:0]  entry_high;
  logic [15:0]  entry_high_more;
  logic [63:0]  queue_write_data;
  logic [3:0]   region_head [4];
  logic [3:0]   region_tail [4];
  logic [4:0]   region_count [4];
  logic [3:0]   region_run [4];
  logic [1:0]   read_region;
  logic         region_waiting;
  logic         sweep_due;
  logic [3:0]   region_push;
  logic [3:0]   region_pop;
  logic         queue_read;
  logic [63:0]  queue_read_data;
  logic         read_valid;
  logic         read_forced;
  logic [23:0]  arrived_time;
  logic         arrived_carry;
  logic [DISPATCH_WIDTH-1:0] arrived;
  logic [DISPATCH_WIDTH-1:0] staged;
  logic [DISPATCH_WIDTH-1:0] dispatch_0;
  logic [DISPATCH_WIDTH-1:0] dispatch_1;
  logic [DISPATCH_WIDTH-1:0] dispatch_2;
  logic [DISPATCH_WIDTH-1:0] dispatch_3;
  logic [DISPATCH_WIDTH-1:0] dispatch [4];
  logic         stage_clock;
  logic         dispatch_clock_0;
  logic         dispatch_clock_1;
  logic         dispatch_clock_2;

  // Hold one pending candidate per lane and slot. Positions run by slot, lane
  // bit and engine, so that a full burst alternates between the engines and
  // no engine waits for more than one grant in four.
  for (genvar position = 0; position < 32; position++) begin : g_pending
    localparam int SLOT = position / 8;
    localparam int LANE = 2 * (position % 4) + (position / 4) % 2;
    localparam int SOURCE = 4 * LANE + SLOT;

    logic       pending_clock;
    logic [2:0] index;
    logic [7:0] base;
    logic [4:0] number;

    assign offered[position] = half_phase && candidate_valid[SOURCE];
    assign accepted[position] = offered[position] && !pending_valid[position];
    assign dropped[position] = offered[position] && pending_valid[position];

    clock_gate u_pending_gate (
      .clock      (clk_lane),
      .enable     (accepted[position]),
      .test_enable(scan_en),
      .gated_clock(pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      index <= candidate_index[3*SOURCE +: 3];
      base <= word_time[7:0];
      number <= candidate_number[5*SOURCE +: 5];
    end

    assign pending_index[3*position +: 3] = index;
    assign pending_base[8*position +: 8] = base;
    assign pending_number[5*position +: 5] = number;
  end

  // Clear a pending candidate once its grant has been registered
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= accepted | (pending_valid & ~grant);
    end
  end

  // Grant the next pending candidate after the last one granted
  assign request = pending_valid & ~grant;
  assign masked_request = request & above_last;
  prefix_or u_masked_below (
    .value(masked_request),
    .below(masked_below)
  );

  prefix_or u_request_below (
    .value(request),
    .below(request_below)
  );

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      grant <= '0;
      above_last <= '0;
    end else if (masked_below[31] || masked_request[31]) begin
      grant <= masked_request & ~masked_below;
      above_last <= masked_below;
    end else begin
      grant <= request & ~request_below;

      if (request_below[31] || request[31]) begin
        above_last <= request_below;
      end
    end
  end

  // Note for each pending candidate whether the word time's low byte has
  // wrapped since its base was taken. A candidate waits at the arbiter far
  // less than the 256 symbols between two wraps, so the flag says whether
  // the base lies above the low byte at the queue write, and the write
  // needs no compare behind the grant's select.
  assign word_wrap = half_phase && word_time[7:0] >= 8'd251;

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      pending_wrapped <= '0;
    end else begin
      pending_wrapped <= (pending_wrapped & ~accepted) | {32{word_wrap}};
    end
  end

  // Select the granted candidate in the cycle of its queue write
  always_comb begin
    grant_source = '0;
    grant_index = '0;
    grant_base = '0;
    grant_number = '0;

    for (int position = 0; position < 32; position++) begin
      grant_source = grant_source | (5'(position) & {5{grant[position]}});
      grant_index = grant_index | (pending_index[3*position +: 3] & {3{grant[position]}});
      grant_base = grant_base | (pending_base[8*position +: 8] & {8{grant[position]}});
      grant_number = grant_number | (pending_number[5*position +: 5] & {5{grant[position]}});
    end
  end

  assign grant_valid = grant != '0;

  // Rebuild the word time from its low byte and write the queue. The entry
  // holds the low byte plus the index with its carry, and the upper bits
  // both as they are and plus one, so that the read only selects.
  assign grant_engine = grant_source[1:0];
  assign region_full = region_count[grant_engine][4];
  assign queue_write = grant_valid && !region_full;
  assign full_drop = grant_valid && region_full;
  assign time_borrow = |(grant & pending_wrapped);
  assign entry_low = {1'b0, grant_base} + {6'd0, grant_index};
  assign entry_high = time_borrow ? word_time_high_less : word_time[23:8];
  assign entry_high_more = time_borrow ? word_time[23:8] : word_time_high_more;
  assign queue_write_data = {13'd0, grant_number, entry_low, entry_high_more, entry_high, grant_source};

  // Check the wrap flag against the compare that it stands for
  always @(posedge clk_lane) begin
    if (!lane_reset && grant_valid) begin
      assert (time_borrow == (grant_base > word_time[7:0]));
    end
  end

  // Read region (phase + 2) so that each dispatch register loads away from
  // the ck_quarter edge. Region 0 is read last and passes a staging register.
  // A read after RUN_LIMIT reads in a row is held back, so that the engine
  // gets a slot to sweep its contexts under any candidate load.
  assign read_region = quarter_phase + 2'd2;
  assign region_waiting = region_count[read_region] != '0 && !quarter_reset;
  assign queue_read = region_waiting && !sweep_due;

  queue_ram u_queue (
    .clock        (clk_lane),
    .read_enable  (queue_read),
    .read_address ({read_region, region_head[read_region]}),
    .write_enable (queue_write),
    .write_address({grant_engine, region_tail[grant_engine]}),
    .write_data   (queue_write_data),
    .read_data    (queue_read_data)
  );

  // Move the region pointers
  always_comb begin
    for (int region = 0; region < 4; region++) begin
      region_push[region] = queue_write && grant_engine == 2'(region);
      region_pop[region] = queue_read && read_region == 2'(region);
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int region = 0; region < 4; region++) begin
      if (lane_reset) begin
        region_head[region] <= '0;
        region_tail[region] <= '0;
        region_count[region] <= '0;
      end else begin
        if (region_push[region]) begin
          region_tail[region] <= region_tail[region] + 4'd1;
        end

        if (region_pop[region]) begin
          region_head[region] <= region_head[region] + 4'd1;
        end

        if (region_push[region] && !region_pop[region]) begin
          region_count[region] <= region_count[region] + 5'd1;
        end else if (region_pop[region] && !region_push[region]) begin
          region_count[region] <= region_count[region] - 5'd1;
        end
      end
    end
  end

  // Count each region's reads in a row. The hold for the next cycle's region
  // is registered, which keeps the count out of the read enable's path.
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      for (int region = 0; region < 4; region++) begin
        region_run[region] <= '0;
      end

      sweep_due <= 1'b0;
    end else begin
      region_run[read_region] <= queue_read ? region_run[read_region] + 4'd1 : 4'd0;
      sweep_due <= region_run[read_region + 2'd1] == 4'(RUN_LIMIT);
    end
  end

  // Count drops, pending ones per lane first
  always_ff @(posedge clk_lane) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_drops[3*lane +: 3] <= 3'(dropped[8*0+4*(lane%2)+lane/2])
                               + 3'(dropped[8*1+4*(lane%2)+lane/2])
                               + 3'(dropped[8*2+4*(lane%2)+lane/2])
                               + 3'(dropped[8*3+4*(lane%2)+lane/2]);
    end
  end

  assign drops_low = (6'(lane_drops[2:0]) + 6'(lane_drops[5:3])) + (6'(lane_drops[8:6]) + 6'(lane_drops[11:9]));
  assign drops_high = (6'(lane_drops[14:12]) + 6'(lane_drops[17:15])) + (6'(lane_drops[20:18]) + 6'(lane_drops[23:21]));
  assign drops_now = drops_low + drops_high + 6'(full_drop);

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      drop_events <= '0;
    end else begin
      drop_events <= drops_now;
    end
  end

  // Complete the candidate time as it leaves the queue. A held read passes
  // on as a forced sweep.
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      read_valid <= 1'b0;
      read_forced <= 1'b0;
    end else begin
      read_valid <= queue_read;
      read_forced <= region_waiting && sweep_due;
    end
  end

  assign arrived_carry = queue_read_data[45];
  assign arrived_time = {arrived_carry ? queue_read_data[36:21] : queue_read_data[20:5], queue_read_data[44:37]};
  assign arrived = {read_forced, read_valid, queue_read_data[50:46], arrived_time, queue_read_data[2], queue_read_data[4:3]};

  // Load the dispatch registers away from the ck_quarter edge
  clock_gate u_stage_gate (
    .clock      (clk_lane),
    .enable     (quarter_phase == 2'd3 || lane_reset),
    .test_enable(scan_en),
    .gated_clock(stage_clock)
  );

  clock_gate u_dispatch_gate_0 (
    .clock      (clk_lane),
    .enable     (quarter_phase == 2'd0 || lane_reset),
    .test_enable(scan_en),
    .gated_clock(dispatch_clock_0)
  );

  clock_gate u_dispatch_gate_1 (
    .clock      (clk_lane),
    .enable     (quarter_phase == 2'd1 || lane_reset),
    .test_enable(scan_en),
    .gated_clock(dispatch_clock_1)
  );

  clock_gate u_dispatch_gate_2 (
    .clock      (clk_lane),
    .enable     (quarter_phase == 2'd2 || lane_reset),
    .test_enable(scan_en),
    .gated_clock(dispatch_clock_2)
  );

  // Stage region 0
  always_ff @(posedge stage_clock) begin
    if (lane_reset) begin
      staged <= '0;
    end else begin
      staged <= arrived;
    end
  end

  always_ff @(posedge dispatch_clock_0) begin
    if (lane_reset) begin
      dispatch_0 <= '0;
      dispatch_1 <= '0;
    end else begin
      dispatch_0 <= staged;
      dispatch_1 <= arrived;
    end
  end

  always_ff @(posedge dispatch_clock_1) begin
    if (lane_reset) begin
      dispatch_2 <= '0;
    end else begin
      dispatch_2 <= arrived;
    end
  end

  always_ff @(posedge dispatch_clock_2) begin
    if (lane_reset) begin
      dispatch_3 <= '0;
    end else begin
      dispatch_3 <= arrived;
    end
  end

  // Check that the dispatch registers load only in their phases
  always @(posedge stage_clock) begin
    assert (quarter_phase == 2'd3 || lane_reset || scan_en);
  end

  always @(posedge dispatch_clock_0) begin
    assert (quarter_phase == 2'd0 || lane_reset || scan_en);
  end

  always @(posedge dispatch_clock_1) begin
    assert (quarter_phase == 2'd1 || lane_reset || scan_en);
  end

  always @(posedge dispatch_clock_2) begin
    assert (quarter_phase == 2'd2 || lane_reset || scan_en);
  end

  assign dispatch[0] = dispatch_0;
  assign dispatch[1] = dispatch_1;
  assign dispatch[2] = dispatch_2;
  assign dispatch[3] = dispatch_3;

  for (genvar engine = 0; engine < 4; engine++) begin : g_dispatch
    assign dispatch_forced[engine] = dispatch[engine][33];
    assign dispatch_valid[engine] = dispatch[engine][32];
    assign dispatch_number[5*engine +: 5] = dispatch[engine][31:27];
    assign dispatch_time[24*engine +: 24] = dispatch[engine][26:3];
    assign dispatch_context[3*engine +: 3] = dispatch[engine][2:0];
  end

endmodule
