// Registers and event counters
module register_block (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         access,
  input  logic         access_write,
  input  logic [13:0]  access_address,
  input  logic [31:0]  access_data,
  input  logic [3:0]   access_strobe,
  input  logic [6:0]   candidate_drop_count,
  input  logic [15:0]  bad_marker_count,
  input  logic [15:0]  lock_loss_count,
  input  logic [6:0]   map,
  input  logic [7:0]   link_up,
  input  logic [7:0]   link_fault,
  input  logic [7:0]   signal_ok,
  input  logic [31:0]  locked,
  input  logic [159:0] ctx_lane_number,
  input  logic [47:0]  lane_coarse_delay,
  input  logic [15:0]  rotation,
  input  logic [127:0] fine_delay,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         map_write,
  output logic [6:0]   map_write_value,
  output logic         spacing_write,
  output logic [159:0] spacing
);

  localparam logic [31:0] ID_VALUE = 32'h524C4131;
  localparam logic [19:0] SPACING_RESET = 20'd278528;
  localparam logic [19:0] SPACING_MIN = 20'd160;

  logic in_window;
  logic [5:0] index;
  logic [2:0] lane;
  logic is_id;
  logic is_scratch;
  logic is_map;
  logic is_status;
  logic is_locked;
  logic is_spacing;
  logic is_lane_number;
  logic is_deskew;
  logic is_drops;
  logic is_bad;
  logic is_loss;
  logic is_read_only;
  logic mapped;
  logic [31:0] general_data;
  logic [15:0] lane_fine;
  logic [1:0] lane_rotation;
  logic [15:0] fine_slot;
  logic [31:0] deskew_readback;
  logic [31:0] group_data [8];
  logic write;

  logic [31:0] scratch;
  logic [3:0] scratch_load;
  logic [3:0] scratch_clock;
  logic map_legal;
  logic [19:0] spacing_current;
  logic [19:0] spacing_merged;
  logic spacing_valid;
  logic [7:0] spacing_load;
  logic [7:0] spacing_clock;
  logic [15:0] drop_counter;
  logic [15:0] bad_counter [8];
  logic [15:0] loss_counter [8];

  // Decode the word address
  assign in_window = access_address[13:6] == 8'd0;
  assign index = access_address[5:0];
  assign lane = index[2:0];
  assign is_id = in_window && (index == 6'd0);
  assign is_scratch = in_window && (index == 6'd1);
  assign is_map = in_window && (index == 6'd2);
  assign is_status = in_window && (index == 6'd3);
  assign is_locked = in_window && (index == 6'd4);
  assign is_spacing = in_window && (index[5:3] == 3'd1);
  assign is_lane_number = in_window && (index[5:3] == 3'd2);
  assign is_deskew = in_window && (index[5:3] == 3'd3);
  assign is_drops = in_window && (index == 6'd32);
  assign is_bad = in_window && (index[5:3] == 3'd5);
  assign is_loss = in_window && (index[5:3] == 3'd6);
  assign is_read_only = is_id || is_status || is_locked || is_lane_number || is_deskew;
  assign write = access && access_write;

  // Merge the strobes into MAP and SPACING before checking them
  assign map_write_value = access_strobe[0] ? access_data[6:0] : map;
  assign map_legal = !((map_write_value[1] || map_write_value[2]) && !map_write_value[0])
                  && !((map_write_value[3] || map_write_value[4]) && !map_write_value[1])
                  && !((map_write_value[5] || map_write_value[6]) && !map_write_value[2]);
  assign map_write = write && is_map && map_legal;

  assign spacing_current = spacing[20*lane +: 20];
  assign spacing_merged[7:0] = access_strobe[0] ? access_data[7:0] : spacing_current[7:0];
  assign spacing_merged[15:8] = access_strobe[1] ? access_data[15:8] : spacing_current[15:8];
  assign spacing_merged[19:16] = access_strobe[2] ? access_data[19:16] : spacing_current[19:16];
  assign spacing_valid = spacing_merged >= SPACING_MIN;
  assign spacing_write = write && is_spacing && spacing_valid;

  // Answer the access, first within a group of eight registers and then across groups
  always_comb begin
    case (lane)
      3'd0: general_data = ID_VALUE;
      3'd1: general_data = scratch;
      3'd2: general_data = {25'd0, map};
      3'd3: general_data = {8'd0, signal_ok, link_fault, link_up};
      3'd4: general_data = locked;
      default: general_data = 32'd0;
    endcase
  end

  // Report the fine delays by slot, while they are held by column
  assign lane_fine = fine_delay[16*lane +: 16];
  assign lane_rotation = rotation[2*lane +: 2];

  for (genvar slot = 0; slot < 4; slot++) begin : g_fine_slot
    logic [1:0] column;

    assign column = 2'(slot) - lane_rotation;
    assign fine_slot[4*slot +: 4] = lane_fine[4*column +: 4];
  end

  assign deskew_readback = {8'd0, fine_slot, lane_rotation, lane_coarse_delay[6*lane +: 6]};

  // Pick the group by the upper address bits
  assign group_data[0] = general_data;
  assign group_data[1] = {12'd0, spacing_current};
  assign group_data[2] = {12'd0, ctx_lane_number[20*lane +: 20]};
  assign group_data[3] = deskew_readback;
  assign group_data[4] = {16'd0, drop_counter};
  assign group_data[5] = {16'd0, bad_counter[lane]};
  assign group_data[6] = {16'd0, loss_counter[lane]};
  assign group_data[7] = 32'd0;
  assign mapped = is_read_only || is_scratch || is_map || is_spacing || is_drops || is_bad || is_loss;
  assign response_data = mapped ? group_data[index[5:3]] : 32'd0;

  // Refuse unmapped addresses, read-only registers and rejected values
  assign response_error = !mapped
                       || (access_write && (is_read_only || (is_map && !map_legal) || (is_spacing && !spacing_valid)));

  // Write SCRATCH by bytes through clock gates
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_scratch
    logic [7:0] value;

    assign scratch_load[byte_index] = reset || (write && is_scratch && access_strobe[byte_index]);

    clock_gate u_gate (
      .clock      (clock),
      .enable     (scratch_load[byte_index]),
      .test_enable(scan_en),
      .gated_clock(scratch_clock[byte_index])
    );

    always_ff @(posedge scratch_clock[byte_index]) begin
      if (reset) begin
        value <= 8'd0;
      end else begin
        value <= access_data[8*byte_index +: 8];
      end
    end

    assign scratch[8*byte_index +: 8] = value;
  end

  // Write each SPACING entry through its own clock gate
  for (genvar entry = 0; entry < 8; entry++) begin : g_spacing
    logic [19:0] value;

    assign spacing_load[entry] = reset || (spacing_write && (lane == 3'(entry)));

    clock_gate u_gate (
      .clock      (clock),
      .enable     (spacing_load[entry]),
      .test_enable(scan_en),
      .gated_clock(spacing_clock[entry])
    );

    always_ff @(posedge spacing_clock[entry]) begin
      if (reset) begin
        value <= SPACING_RESET;
      end else begin
        value <= spacing_merged;
      end
    end

    assign spacing[20*entry +: 20] = value;
  end

  // Count events, saturating, and restart from this cycle's events on a write
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [6:0] events);
    logic [16:0] sum;

    sum = {1'b0, value} + {10'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_counter <= '0;
    end else if (write && is_drops) begin
      drop_counter <= {9'd0, candidate_drop_count};
    end else begin
      drop_counter <= count_up(drop_counter, candidate_drop_count);
    end
  end

  for (genvar counter_lane = 0; counter_lane < 8; counter_lane++) begin : g_lane_counters
    logic [6:0] bad_events;
    logic [6:0] loss_events;

    assign bad_events = {5'd0, bad_marker_count[2*counter_lane +: 2]};
    assign loss_events = {5'd0, lock_loss_count[2*counter_lane +: 2]};

    always_ff @(posedge clock) begin
      if (reset) begin
        bad_counter[counter_lane] <= '0;
        loss_counter[counter_lane] <= '0;
      end else begin
        if (write && is_bad && (lane == 3'(counter_lane))) begin
          bad_counter[counter_lane] <= {14'd0, bad_marker_count[2*counter_lane +: 2]};
        end else begin
          bad_counter[counter_lane] <= count_up(bad_counter[counter_lane], bad_events);
        end

        if (write && is_loss && (lane == 3'(counter_lane))) begin
          loss_counter[counter_lane] <= {14'd0, lock_loss_count[2*counter_lane +: 2]};
        end else begin
          loss_counter[counter_lane] <= count_up(loss_counter[counter_lane], loss_events);
        end
      end
    end
  end

endmodule
