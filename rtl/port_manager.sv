// Breakout map, port alignment and link status
module port_manager #(
  parameter int FINE_DEPTH = 6
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [31:0]  ctx_locked,
  input  logic [159:0] ctx_lane_number,
  input  logic [767:0] ctx_marker_time,
  input  logic [7:0]   lane_signal_ok,
  input  logic [159:0] spacing,
  input  logic         spacing_write,
  input  logic         map_write,
  input  logic [6:0]   map_write_value,
  output logic [6:0]   map,
  output logic [31:0]  locked,
  output logic [7:0]   signal_ok,
  output logic [47:0]  lane_coarse_delay,
  output logic [159:0] lane_spacing,
  output logic [7:0]   lane_relock,
  output logic [127:0] fine_delay,
  output logic [15:0]  rotation,
  output logic [23:0]  crossbar_select,
  output logic [7:0]   valid_next,
  output logic [7:0]   fec_valid,
  output logic [23:0]  fec_port,
  output logic [7:0]   link_up,
  output logic [7:0]   link_fault
);

  localparam logic [19:0] SPACING_RESET = 20'd278528;
  localparam logic [11:0] COARSE_LIMIT = 12'd320;
  localparam logic [11:0] FINE_LIMIT = 12'(FINE_DEPTH);
  localparam logic signed [25:0] SKEW_LIMIT = 26'sd1023;

  typedef enum logic [2:0] {
    IDLE,
    READ_REFERENCE,
    READ_LANE,
    SUBTRACT,
    NORMALIZE,
    PROCESS,
    DIVIDE,
    SETTLE
  } engine_state_t;

  typedef enum logic [1:0] {
    CHECK_PASS,
    COARSE_PASS,
    FINE_PASS
  } engine_pass_t;

  logic [6:0] map_next;
  logic [2:0] current_first [8];
  logic [1:0] current_size [8];
  logic [2:0] next_first [8];
  logic [1:0] next_size [8];
  logic [7:0] moved;
  logic [7:0] next_is_first;

  logic [7:0] lane_unlocked;
  logic [7:0] lane_ready;
  logic [7:0] port_ready;
  logic [7:0] stale;
  logic [7:0] up;
  logic [7:0] fault;
  logic [7:0] fault_next;
  logic [7:0] in_engine_port;

  engine_state_t engine_state;
  engine_pass_t engine_pass;
  logic [2:0] scan;
  logic [2:0] port_first;
  logic [1:0] port_size;
  logic [2:0] lane_offset;
  logic [1:0] slot;
  logic [23:0] reference_time;
  logic [95:0] held_time;
  logic [19:0] held_number;
  logic [23:0] context_time;
  logic [4:0] context_number;
  logic [4:0] first_number;
  logic [7:0] seen_group;
  logic signed [10:0] delay_max;
  logic [11:0] lane_min;
  logic [8:0] base;
  logic [5:0] quotient;
  logic [3:0] settle_count;

  logic [2:0] engine_lane;
  logic [2:0] read_lane;
  logic [95:0] lane_time [8];
  logic [19:0] lane_number [8];
  logic [2:0] refresh_lane;
  logic [19:0] refresh_value;
  logic [7:0] refresh_load;
  logic [7:0] refresh_clock;
  logic [2:0] last_offset;
  logic last_slot;
  logic last_lane;
  logic abort;
  logic candidate;
  logic finish_up;
  logic finish_fault;
  logic [19:0] port_spacing;
  logic [23:0] time_difference;
  logic signed [25:0] difference;
  logic signed [25:0] spacing_value;
  logic signed [25:0] normalized;
  logic signed [25:0] twice_difference;
  logic [22:0] three_spacings;
  logic [22:0] five_spacings;
  logic [22:0] seven_spacings;
  logic signed [25:0] fold_value;
  logic [2:0] fold_count;
  logic in_range;
  logic signed [10:0] delay_sample;
  logic signed [11:0] delay_span;
  logic [11:0] fine_value;
  logic [2:0] group;
  logic group_fault;
  logic number_fault;
  logic process_fault;

  // Decode the breakout map into each lane's first lane and size
  function automatic logic [4:0] port_of(input logic [6:0] value, input logic [2:0] lane);
    if (!value[0]) begin
      return {3'd0, 2'd3};
    end

    if (!value[1+lane[2]]) begin
      return {lane & 3'b100, 2'd2};
    end

    if (!value[3+lane[2:1]]) begin
      return {lane & 3'b110, 2'd1};
    end

    return {lane, 2'd0};
  endfunction

  assign map_next = map_write ? map_write_value : map;

  for (genvar lane = 0; lane < 8; lane++) begin : g_map
    assign {current_first[lane], current_size[lane]} = port_of(map, 3'(lane));
    assign {next_first[lane], next_size[lane]} = port_of(map_next, 3'(lane));
    assign moved[lane] = {next_first[lane], next_size[lane]} != {current_first[lane], current_size[lane]};
    assign next_is_first[lane] = next_first[lane] == 3'(lane);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      map <= '0;
    end else if (map_write) begin
      map <= map_write_value;
    end
  end

  // Register the context state from the ck_lane domain
  always_ff @(posedge clock) begin
    if (reset) begin
      locked <= '0;
      signal_ok <= '0;
    end else begin
      locked <= ctx_locked;
      signal_ok <= lane_signal_ok;
    end
  end

  // Combine lane readiness over each port
  for (genvar lane = 0; lane < 8; lane++) begin : g_ready
    assign lane_unlocked[lane] = ~|locked[4*lane +: 4];
    assign lane_ready[lane] = (&locked[4*lane +: 4]) & signal_ok[lane] & ~stale[lane] & ~lane_relock[lane];

    always_comb begin
      case (current_size[lane])
        2'd3: port_ready[lane] = &lane_ready;
        2'd2: port_ready[lane] = &lane_ready[4*(lane/4) +: 4];
        2'd1: port_ready[lane] = &lane_ready[2*(lane/2) +: 2];
        default: port_ready[lane] = lane_ready[lane];
      endcase
    end
  end

  // Hold moved lanes in hunt until their contexts have left lock
  always_ff @(posedge clock) begin
    if (reset) begin
      lane_relock <= '0;
    end else begin
      lane_relock <= (lane_relock & ~lane_unlocked) | moved;
    end
  end

  // Distrust a lock that was reported before a move or a signal loss
  always_ff @(posedge clock) begin
    if (reset) begin
      stale <= '1;
    end else begin
      stale <= (stale & ~(lane_unlocked & signal_ok & ~lane_relock)) | moved | ~signal_ok;
    end
  end

  // Refresh one lane's spacing per cycle from the entry of its port's first lane
  assign refresh_value = spacing[20*current_first[refresh_lane] +: 20];

  always_ff @(posedge clock) begin
    if (reset) begin
      refresh_lane <= 3'd0;
    end else begin
      refresh_lane <= refresh_lane + 3'd1;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_spacing
    logic [19:0] value;

    assign refresh_load[lane] = reset || (refresh_lane == 3'(lane));

    clock_gate u_gate (
      .clock      (clock),
      .enable     (refresh_load[lane]),
      .test_enable(scan_en),
      .gated_clock(refresh_clock[lane])
    );

    always_ff @(posedge refresh_clock[lane]) begin
      if (reset) begin
        value <= SPACING_RESET;
      end else begin
        value <= refresh_value;
      end
    end

    assign lane_spacing[20*lane +: 20] = value;
  end

  // Raise and drop the ports
  for (genvar lane = 0; lane < 8; lane++) begin : g_port_state
    assign in_engine_port[lane] = (3'(lane) & ~last_offset) == port_first;

    always_comb begin
      valid_next[lane] = up[lane];
      fault_next[lane] = fault[lane];

      if (finish_up && in_engine_port[lane]) begin
        valid_next[lane] = 1'b1;
      end

      if (finish_fault && in_engine_port[lane]) begin
        fault_next[lane] = 1'b1;
      end

      if (reset || moved[lane] || !port_ready[lane]) begin
        valid_next[lane] = 1'b0;
        fault_next[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    up <= valid_next;
    fault <= fault_next;
    link_up <= valid_next & next_is_first;
    link_fault <= fault_next & next_is_first;
  end

  assign fec_valid = up;

  for (genvar lane = 0; lane < 8; lane++) begin : g_fec_port
    always_ff @(posedge clock) begin
      if (reset) begin
        fec_port[3*lane +: 3] <= 3'd0;
      end else begin
        fec_port[3*lane +: 3] <= next_first[lane];
      end
    end
  end

  // Read the four contexts of one lane at once
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_view
    assign lane_time[lane] = ctx_marker_time[96*lane +: 96];
    assign lane_number[lane] = ctx_lane_number[20*lane +: 20];
  end

  assign engine_lane = port_first + lane_offset;
  assign read_lane = (engine_state == READ_REFERENCE) ? port_first : engine_lane;
  assign last_offset = 3'((4'd1 << port_size) - 4'd1);
  assign last_slot = slot == 2'd3;
  assign last_lane = lane_offset == last_offset;

  // Read the reference again before every lane, so that the two times are never more than a period apart
  always_ff @(posedge clock) begin
    if (engine_state == READ_REFERENCE) begin
      reference_time <= lane_time[read_lane][23:0];
    end

    if (engine_state == READ_LANE) begin
      held_time <= lane_time[read_lane];
      held_number <= lane_number[read_lane];
    end
  end

  assign context_time = held_time[24*slot +: 24];
  assign context_number = held_number[5*slot +: 5];

  // Bring the marker time difference within half a spacing, over two cycles
  always_ff @(posedge clock) begin
    if (engine_state == SUBTRACT) begin
      time_difference <= context_time - reference_time;
    end

    if (engine_state == NORMALIZE) begin
      delay_sample <= normalized[10:0];
      in_range <= (normalized >= -SKEW_LIMIT) && (normalized <= SKEW_LIMIT);
    end
  end

  assign port_spacing = spacing[20*port_first +: 20];
  assign difference = {{2{time_difference[23]}}, time_difference};
  assign spacing_value = {6'd0, port_spacing};
  assign twice_difference = difference <<< 1;

  // Keep odd multiples of the port's spacing, settled long before NORMALIZE
  always_ff @(posedge clock) begin
    three_spacings <= 23'(port_spacing) + {2'd0, port_spacing, 1'b0};
    five_spacings <= 23'(port_spacing) + {1'b0, port_spacing, 2'd0};
    seven_spacings <= {port_spacing, 3'd0} - 23'(port_spacing);
  end

  // Fold by up to four spacings. A locked context posts its next expected
  // marker time only once the lock engine has handled or missed the marker
  // before it, which at short spacings or under a candidate flood can take
  // more than a period.
  always_comb begin
    if (!difference[25]) begin
      fold_count = 3'(twice_difference > spacing_value) + 3'(twice_difference > $signed({3'd0, three_spacings}))
                 + 3'(twice_difference > $signed({3'd0, five_spacings})) + 3'(twice_difference > $signed({3'd0, seven_spacings}));
    end else begin
      fold_count = 3'(twice_difference <= -spacing_value) + 3'(twice_difference <= -$signed({3'd0, three_spacings}))
                 + 3'(twice_difference <= -$signed({3'd0, five_spacings})) + 3'(twice_difference <= -$signed({3'd0, seven_spacings}));
    end

    case (fold_count)
      3'd1: fold_value = spacing_value;
      3'd2: fold_value = spacing_value <<< 1;
      3'd3: fold_value = {3'd0, three_spacings};
      3'd4: fold_value = spacing_value <<< 2;
      default: fold_value = '0;
    endcase

    normalized = difference[25] ? difference + fold_value : difference - fold_value;
  end

  assign delay_span = {delay_max[10], delay_max} - {delay_sample[10], delay_sample};
  assign fine_value = delay_span - {3'd0, base};

  // Check the lane numbers of each lane against the group of its slot 0
  assign group = context_number[4:2];
  assign group_fault = (group > last_offset) || seen_group[group];
  assign number_fault = context_number != {first_number[4:2], first_number[1:0] + slot};

  always_comb begin
    process_fault = !in_range;

    case (engine_pass)
      CHECK_PASS: begin
        if (slot == 2'd0) begin
          process_fault = process_fault || group_fault;
        end else begin
          process_fault = process_fault || number_fault;
        end
      end
      COARSE_PASS: begin
        process_fault = process_fault || delay_span[11];
      end
      default: begin
        process_fault = process_fault || delay_span[11] || fine_value[11] || (fine_value > FINE_LIMIT);
      end
    endcase
  end

  // Step through the port, and raise it 16 cycles after its last setting, once the deskew memory
  // read, the word register and the delay lines hold only aligned data
  assign candidate = (current_first[scan] == scan) && port_ready[scan] && !up[scan] && !fault[scan];

  // A map write restarts the evaluation only when it moves the port under evaluation
  assign abort = moved[port_first] || spacing_write || !port_ready[port_first];
  assign finish_up = (engine_state == SETTLE) && (settle_count == 4'hF) && !abort;
  assign finish_fault = !abort && (((engine_state == PROCESS) && process_fault) || ((engine_state == DIVIDE) && (lane_min >= COARSE_LIMIT)));

  always_ff @(posedge clock) begin
    if (reset) begin
      engine_state <= IDLE;
      scan <= 3'd0;
    end else if (engine_state == IDLE) begin
      scan <= scan + 3'd1;

      if (candidate && !moved[scan] && !spacing_write) begin
        engine_state <= READ_REFERENCE;
      end
    end else if (abort || finish_fault || finish_up) begin
      engine_state <= IDLE;
    end else begin
      case (engine_state)
        READ_REFERENCE: engine_state <= READ_LANE;
        READ_LANE: engine_state <= SUBTRACT;
        SUBTRACT: engine_state <= NORMALIZE;
        NORMALIZE: engine_state <= PROCESS;
        PROCESS: begin
          if (last_slot && (engine_pass == COARSE_PASS)) begin
            engine_state <= DIVIDE;
          end else if (last_slot && (engine_pass == FINE_PASS) && last_lane) begin
            engine_state <= SETTLE;
          end else if (last_slot) begin
            engine_state <= READ_REFERENCE;
          end else begin
            engine_state <= SUBTRACT;
          end
        end
        DIVIDE: begin
          if (({3'd0, base} + 12'd5) > lane_min) begin
            engine_state <= SUBTRACT;
          end
        end
        SETTLE: engine_state <= SETTLE;
        default: engine_state <= IDLE;
      endcase
    end
  end

  // Track the pass, the position and the running results
  always_ff @(posedge clock) begin
    if (engine_state == IDLE) begin
      port_first <= scan;
      port_size <= current_size[scan];
      engine_pass <= CHECK_PASS;
      lane_offset <= 3'd0;
      slot <= 2'd0;
      delay_max <= '0;
      seen_group <= '0;
      settle_count <= '0;
    end

    if (engine_state == PROCESS) begin
      slot <= slot + 2'd1;

      case (engine_pass)
        CHECK_PASS: begin
          if (delay_sample > delay_max) begin
            delay_max <= delay_sample;
          end

          if (slot == 2'd0) begin
            first_number <= context_number;
            seen_group[group] <= 1'b1;
          end

          if (last_slot) begin
            lane_offset <= last_lane ? 3'd0 : lane_offset + 3'd1;
          end

          if (last_slot && last_lane) begin
            engine_pass <= COARSE_PASS;
          end
        end
        COARSE_PASS: begin
          if (delay_span[11:0] < lane_min) begin
            lane_min <= delay_span[11:0];
          end
        end
        default: begin
          if (last_slot) begin
            lane_offset <= lane_offset + 3'd1;
            engine_pass <= COARSE_PASS;
          end
        end
      endcase
    end

    // Start each lane's coarse pass from the largest span
    if ((engine_state == PROCESS) && last_slot && (engine_pass != COARSE_PASS)) begin
      lane_min <= '1;
    end

    // Divide the lane's smallest span by five through repeated subtraction, at most 64 steps
    if ((engine_state == PROCESS) && (engine_pass == COARSE_PASS) && last_slot) begin
      base <= '0;
      quotient <= '0;
    end

    if (engine_state == DIVIDE) begin
      if (({3'd0, base} + 12'd5) <= lane_min) begin
        base <= base + 9'd5;
        quotient <= quotient + 6'd1;
      end else begin
        engine_pass <= FINE_PASS;
      end
    end

    if (engine_state == SETTLE) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // Apply the settings of the lane under evaluation
  for (genvar lane = 0; lane < 8; lane++) begin : g_settings
    always_ff @(posedge clock) begin
      if (reset) begin
        lane_coarse_delay[6*lane +: 6] <= '0;
        rotation[2*lane +: 2] <= '0;
        crossbar_select[3*lane +: 3] <= 3'(lane);
      end else if (engine_state == PROCESS) begin
        if ((engine_pass == CHECK_PASS) && (slot == 2'd0) && (engine_lane == 3'(lane))) begin
          rotation[2*lane +: 2] <= -context_number[1:0];
        end

        if ((engine_pass == CHECK_PASS) && (slot == 2'd0) && !group_fault && (port_first + group == 3'(lane))) begin
          crossbar_select[3*lane +: 3] <= engine_lane;
        end
      end else if ((engine_state == DIVIDE) && (engine_lane == 3'(lane)) && (({3'd0, base} + 12'd5) > lane_min)) begin
        lane_coarse_delay[6*lane +: 6] <= quotient;
      end
    end

    // Hold the fine delays by output column, which is the lane number modulo four
    for (genvar column = 0; column < 4; column++) begin : g_fine
      always_ff @(posedge clock) begin
        if (reset) begin
          fine_delay[16*lane+4*column +: 4] <= '0;
        end else if ((engine_state == PROCESS) && (engine_pass == FINE_PASS) && (engine_lane == 3'(lane)) && (context_number[1:0] == 2'(column))) begin
          fine_delay[16*lane+4*column +: 4] <= fine_value[3:0];
        end
      end
    end
  end

endmodule
