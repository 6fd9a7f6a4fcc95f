// Lane allocator reference model
`timescale 1ns/1ps
package lane_reference_pkg;

  // Block sizes
  localparam int LANES = 8;
  localparam int FINE_DEPTH = 6;
  localparam int MAX_COARSE_WORDS = 63;
  localparam int MIN_SPACING = 160;
  localparam int RESET_SPACING = 278528;
  localparam int LATENCY_LIMIT = 16;
  localparam int MISSING_MARKER_SYMBOLS = 120;

  // Candidate path rates
  localparam int PENDING_PER_FRONT_END = 4;
  localparam int QUEUE_REGION = 16;
  localparam int ENGINE_CYCLES = 4;
  localparam int PENDING_LIMIT_CYCLES = 33;
  localparam int DROP_COUNT_HALVES = 3;

  // Spacing writes: markers this long before the accept take the old spacing, this long after the response the new
  localparam int SPACING_OLD_CYCLES = 55;
  localparam int SPACING_NEW_CYCLES = 16;

  // Access bounds after the resets, in aclk cycles
  localparam int LANE_RESET_ACCEPT_CYCLES = 18;
  localparam int AXI_RESET_ACCEPT_CYCLES = 11;
  localparam int AXI_RESET_ENTRY_EDGES = 3;
  localparam int AXI_RESET_HOLD_CYCLES = 4;
  localparam int RESPONSE_TO_ACCEPT_CYCLES = 2;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_MAP = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_LOCKED = 16'h0010;
  localparam logic [15:0] ADDR_SPACING = 16'h0020;
  localparam logic [15:0] ADDR_LANE_NUMBER = 16'h0040;
  localparam logic [15:0] ADDR_DESKEW = 16'h0060;
  localparam logic [15:0] ADDR_CANDIDATE_DROPS = 16'h0080;
  localparam logic [15:0] ADDR_BAD_MARKERS = 16'h00A0;
  localparam logic [15:0] ADDR_LOCK_LOSSES = 16'h00C0;
  localparam logic [31:0] ID_VALUE = 32'h524C4131;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum int {
    REG_UNMAPPED,
    REG_RO,
    REG_RW,
    REG_RC
  } register_kind_t;

  // Classify an address
  function automatic register_kind_t register_kind(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == ADDR_ID || word == ADDR_STATUS || word == ADDR_LOCKED) return REG_RO;
    if (word == ADDR_SCRATCH || word == ADDR_MAP) return REG_RW;
    if (word >= ADDR_SPACING && word < ADDR_SPACING + 16'd32) return REG_RW;
    if (word >= ADDR_LANE_NUMBER && word < ADDR_LANE_NUMBER + 16'd32) return REG_RO;
    if (word >= ADDR_DESKEW && word < ADDR_DESKEW + 16'd32) return REG_RO;
    if (word == ADDR_CANDIDATE_DROPS) return REG_RC;
    if (word >= ADDR_BAD_MARKERS && word < ADDR_BAD_MARKERS + 16'd32) return REG_RC;
    if (word >= ADDR_LOCK_LOSSES && word < ADDR_LOCK_LOSSES + 16'd32) return REG_RC;
    return REG_UNMAPPED;
  endfunction

  // Give the value after reset, with status inputs at zero
  function automatic logic [31:0] register_reset(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == ADDR_ID) return ID_VALUE;
    if (word >= ADDR_SPACING && word < ADDR_SPACING + 16'd32) return RESET_SPACING;
    return 32'd0;
  endfunction

  // Give the bits that a register holds
  function automatic logic [31:0] register_bits(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == ADDR_ID || word == ADDR_SCRATCH) return 32'hFFFF_FFFF;
    if (word == ADDR_MAP) return 32'h0000_007F;
    if (word == ADDR_STATUS) return 32'h00FF_FFFF;
    if (word == ADDR_LOCKED) return 32'hFFFF_FFFF;
    if (word >= ADDR_SPACING && word < ADDR_SPACING + 16'd32) return 32'h000F_FFFF;
    if (word >= ADDR_LANE_NUMBER && word < ADDR_LANE_NUMBER + 16'd32) return 32'h000F_FFFF;
    if (word >= ADDR_DESKEW && word < ADDR_DESKEW + 16'd32) return 32'h00FF_FFFF;
    if (register_kind(address) == REG_RC) return 32'h0000_FFFF;
    return 32'd0;
  endfunction

  // Merge a write with its strobes
  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) merged[8*b +: 8] = data[8*b +: 8];
    end
    return merged;
  endfunction

  // Add counter events with saturation
  function automatic int counter_add(int value, int events);
    if (value + events > 32'hFFFF) return 32'hFFFF;
    return value + events;
  endfunction

  // Check a breakout map
  function automatic bit map_legal(logic [6:0] map);
    if ((map[1] || map[2]) && !map[0]) return 1'b0;
    if ((map[3] || map[4]) && !map[1]) return 1'b0;
    if ((map[5] || map[6]) && !map[2]) return 1'b0;
    return 1'b1;
  endfunction

  // Give the size of a lane's port
  function automatic int port_size(logic [6:0] map, int lane);
    if (!map[0]) return 8;
    if (!map[1 + lane / 4]) return 4;
    if (!map[3 + lane / 2]) return 2;
    return 1;
  endfunction

  // Give the first lane of a lane's port
  function automatic int port_first(logic [6:0] map, int lane);
    int size;
    size = port_size(map, lane);
    return lane - lane % size;
  endfunction

  // Give the fec_port value of a map
  function automatic logic [23:0] port_field(logic [6:0] map);
    logic [23:0] field;
    for (int j = 0; j < LANES; j++) field[3*j +: 3] = 3'(port_first(map, j));
    return field;
  endfunction

  // Floor division and modulo
  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint floor_mod(longint a, longint b);
    return a - b * floor_div(a, b);
  endfunction

  // Marker symbols
  function automatic logic [9:0] marker_symbol(longint index, int number);
    logic [4:0] lane_number;
    lane_number = 5'(number);
    case (index)
      0: return 10'h1C1;
      1: return 10'h2B6;
      2: return 10'h0F3;
      3: return 10'h35A;
      default: return {~lane_number, lane_number};
    endcase
  endfunction

  // Payload symbols, never the first marker symbol, so no marker forms by accident
  function automatic logic [9:0] payload_symbol(int seed, int key, int number, longint index);
    longint unsigned mix;
    logic [9:0] symbol;
    mix = longint'(index) * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (longint'(number) << 40) ^ (longint'(key) << 48) ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    mix = mix ^ (mix >> 31);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 32);
    symbol = mix[9:0];
    if (symbol == 10'h1C1) symbol = 10'h1C0;
    return symbol;
  endfunction

  // Noise on a lane without signal
  function automatic logic [99:0] noise_bits(int seed, int lane, longint cycle);
    logic [99:0] bits;
    for (int s = 0; s < 10; s++) bits[10*s +: 10] = payload_symbol(seed, 255, lane, 10 * cycle + s);
    return bits;
  endfunction

  // Identify a port's stream by first lane and size
  function automatic int port_key(int first, int size);
    return 16 * first + size;
  endfunction

  // Stream edits made by the tests
  typedef enum int {
    EDIT_CORRUPT,
    EDIT_MARKERS,
    EDIT_COPY,
    EDIT_COMPLEMENT,
    EDIT_PAYLOAD
  } edit_kind_t;

  typedef struct {
    edit_kind_t kind;
    int         key;
    int         first_number;
    int         last_number;
    longint     first_index;
    longint     last_index;
    int         shown_number;
  } stream_edit_t;

  stream_edit_t stream_edits[$];
  int stream_seed = 1;

  // Spacing changes of a port's streams: from a marker at first_index on, markers stand spacing apart
  typedef struct {
    int     key;
    longint first_index;
    int     spacing;
  } spacing_change_t;

  spacing_change_t spacing_changes[$];

  function automatic void add_spacing_change(int key, longint first_index, int spacing);
    spacing_change_t change;
    change.key = key;
    change.first_index = first_index;
    change.spacing = spacing;
    spacing_changes.push_back(change);
  endfunction

  // Position of a stream index within its marker period, after the last spacing change at or before it
  function automatic longint stream_position(int key, int spacing, longint index);
    longint start;
    int     period;
    start = 0;
    period = spacing;
    foreach (spacing_changes[c]) begin
      if (spacing_changes[c].key == key && spacing_changes[c].first_index <= index && spacing_changes[c].first_index >= start) begin
        start = spacing_changes[c].first_index;
        period = spacing_changes[c].spacing;
      end
    end
    return floor_mod(index - start, period);
  endfunction

  // Markers that stand off the receiver's marker grid, because SPACING did not match the transmitter when they came
  typedef struct {
    int     key;
    longint index;
  } grid_gap_t;

  grid_gap_t grid_gaps[$];

  function automatic void add_grid_gap(int key, longint index);
    grid_gap_t gap;
    gap.key = key;
    gap.index = index;
    grid_gaps.push_back(gap);
  endfunction

  // Replace marker symbol 1 of the markers in an index range, so they are missed
  function automatic void add_corruption(int key, int number, longint first_index, longint last_index);
    stream_edit_t edit;
    edit.kind = EDIT_CORRUPT;
    edit.key = key;
    edit.first_number = number;
    edit.last_number = number;
    edit.first_index = first_index;
    edit.last_index = last_index;
    edit.shown_number = number;
    stream_edits.push_back(edit);
  endfunction

  // Send back-to-back marker patterns in an index range
  function automatic void add_marker_run(int key, int first_number, int last_number, longint first_index, longint last_index);
    stream_edit_t edit;
    edit.kind = EDIT_MARKERS;
    edit.key = key;
    edit.first_number = first_number;
    edit.last_number = last_number;
    edit.first_index = first_index;
    edit.last_index = last_index;
    edit.shown_number = first_number;
    stream_edits.push_back(edit);
  endfunction

  // Send one marker pattern from an index on, with the lane number given. In the payload it is a copy of a marker, and
  // at a marker position it replaces the lane number.
  function automatic void add_marker_copy(int key, int number, int shown_number, longint first_index);
    stream_edit_t edit;
    edit.kind = EDIT_COPY;
    edit.key = key;
    edit.first_number = number;
    edit.last_number = number;
    edit.first_index = first_index;
    edit.last_index = first_index + 4;
    edit.shown_number = shown_number;
    stream_edits.push_back(edit);
  endfunction

  // Give the markers in an index range a lane-number complement equal to the number
  function automatic void add_broken_complement(int key, int number, longint first_index, longint last_index);
    stream_edit_t edit;
    edit.kind = EDIT_COMPLEMENT;
    edit.key = key;
    edit.first_number = number;
    edit.last_number = number;
    edit.first_index = first_index;
    edit.last_index = last_index;
    edit.shown_number = number;
    stream_edits.push_back(edit);
  endfunction

  // Send payload in place of the markers in an index range
  function automatic void add_payload(int key, int first_number, int last_number, longint first_index, longint last_index);
    stream_edit_t edit;
    edit.kind = EDIT_PAYLOAD;
    edit.key = key;
    edit.first_number = first_number;
    edit.last_number = last_number;
    edit.first_index = first_index;
    edit.last_index = last_index;
    edit.shown_number = first_number;
    stream_edits.push_back(edit);
  endfunction

  // Tell whether an edit leaves the port's markers where they are, so that the marker flags can be checked exactly
  function automatic bit edit_keeps_markers(stream_edit_t edit);
    return edit.kind == EDIT_COPY || edit.kind == EDIT_COMPLEMENT;
  endfunction

  // Forget edits that end before a stream index, so that the symbol lookups stay short in long runs
  function automatic void forget_edits_before(longint index);
    for (int e = stream_edits.size() - 1; e >= 0; e--) begin
      if (stream_edits[e].last_index < index) stream_edits.delete(e);
    end
  endfunction

  // Symbol of a FEC lane's own stream at the transmitter
  function automatic logic [9:0] source_symbol(int key, int spacing, int number, longint index);
    longint position;
    position = stream_position(key, spacing, index);
    foreach (stream_edits[e]) begin
      if (stream_edits[e].key == key && number >= stream_edits[e].first_number && number <= stream_edits[e].last_number
          && index >= stream_edits[e].first_index && index <= stream_edits[e].last_index) begin
        case (stream_edits[e].kind)
          EDIT_MARKERS: return marker_symbol(floor_mod(index - stream_edits[e].first_index, 5), number);
          EDIT_COPY: return marker_symbol(floor_mod(index - stream_edits[e].first_index, 5), stream_edits[e].shown_number);
          EDIT_COMPLEMENT: if (position == 4) return {5'(number), 5'(number)};
          EDIT_PAYLOAD: if (position < 5) return payload_symbol(stream_seed, key, number, index);
          default: if (position == 1) return 10'h2B6 ^ 10'h3C3;
        endcase
      end
    end
    if (position < 5) return marker_symbol(position, number);
    return payload_symbol(stream_seed, key, number, index);
  endfunction

  // Tell whether edits that move or remove markers touch a port's streams in an index range
  function automatic bit range_edited(int key, longint first_index, longint last_index);
    foreach (stream_edits[e]) begin
      if (stream_edits[e].key == key && stream_edits[e].first_index <= last_index && stream_edits[e].last_index >= first_index
          && !edit_keeps_markers(stream_edits[e])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Name the marker copies and broken markers that start in an index range, or give an empty string
  function automatic string edited_markers(int key, int spacing, longint first_index, longint last_index);
    string names;
    string broken;
    int    broken_count;
    names = "";
    broken = "";
    broken_count = 0;
    foreach (stream_edits[e]) begin
      if (stream_edits[e].key != key || !edit_keeps_markers(stream_edits[e]) || stream_edits[e].first_index < first_index
          || stream_edits[e].first_index > last_index) continue;
      if (stream_edits[e].kind == EDIT_COMPLEMENT) begin
        broken = {broken, (broken == "") ? "" : ", ", $sformatf("%0d", stream_edits[e].first_number)};
        broken_count++;
      end
      else if (stream_position(key, spacing, stream_edits[e].first_index) == 0) begin
        names = {names, (names == "") ? "" : ", ", $sformatf("the marker of FEC lane %0d carrying lane number %0d", stream_edits[e].first_number,
                                                             stream_edits[e].shown_number)};
      end
      else begin
        names = {names, (names == "") ? "" : ", ", $sformatf("a copy of a marker with lane number %0d in the payload of FEC lane %0d",
                                                             stream_edits[e].shown_number, stream_edits[e].first_number)};
      end
    end
    if (broken_count == 1) names = {names, (names == "") ? "" : ", ", "the marker of FEC lane ", broken, " with its lane-number complement broken"};
    if (broken_count > 1) names = {names, (names == "") ? "" : ", ", "the markers of FEC lanes ", broken, " with their lane-number complements broken"};
    return names;
  endfunction

  // Output word of lane i of a port whose word starts at stream index
  function automatic logic [199:0] expected_word(int key, int spacing, int lane_in_port, longint index);
    logic [199:0] word;
    for (int q = 0; q < 20; q++) word[10*q +: 10] = source_symbol(key, spacing, 4 * lane_in_port + q % 4, index + q / 4);
    return word;
  endfunction

  // Tell whether a word holds the first symbol of a marker on the receiver's grid, and where
  function automatic bit expected_marker(int key, int spacing, longint index, output int position);
    position = 0;
    for (int t = 0; t < 5; t++) begin
      if (stream_position(key, spacing, index + t) == 0) begin
        foreach (grid_gaps[g]) begin
          if (grid_gaps[g].key == key && grid_gaps[g].index == index + t) return 1'b0;
        end
        position = t;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Place FEC lane f at position (f - rotation) mod 4 of each group of four physical symbols
  function automatic int slot_position(int fec_lane, int rotation);
    return int'(floor_mod(fec_lane - rotation, 4));
  endfunction

  // Physical symbol that carries symbol index of FEC lane f
  function automatic longint physical_symbol(longint index, int fec_lane, int rotation, int fec_skew);
    return 4 * (index + fec_skew) + slot_position(fec_lane, rotation);
  endfunction

  // Pin bit time of a physical symbol's first bit
  function automatic longint symbol_bit_time(longint symbol, longint lane_delay);
    return 10 * symbol + lane_delay;
  endfunction

  // Marker time in FEC-lane symbols on the receiver's symbol grid, grid phase given modulo 4
  function automatic longint marker_unit_time(longint index, int fec_lane, int rotation, int fec_skew, longint lane_delay, int grid);
    return floor_div(physical_symbol(index, fec_lane, rotation, fec_skew) + floor_div(lane_delay, 10) + grid, 4);
  endfunction

  // Grid phase implied by a lane's reported rotation
  function automatic int grid_phase(int reported_rotation, int rotation, longint lane_delay);
    return int'(floor_mod(reported_rotation + rotation - floor_div(lane_delay, 10), 4));
  endfunction

  // Tell whether one coarse delay and fine delays within FINE_DEPTH cover a lane's delays
  function automatic bit delays_fit(int min_delay, int max_delay, output int coarse);
    coarse = min_delay / 5;
    if (coarse > MAX_COARSE_WORDS) coarse = MAX_COARSE_WORDS;
    return (max_delay - 5 * coarse <= FINE_DEPTH) && (min_delay >= 5 * coarse);
  endfunction

  // Most ck_lane cycles from the release of contexts to hunt until every one of them is locked, with offset steps
  function automatic int lock_bound(int spacing, int offset_steps);
    return (12 * spacing + 9) / 10 + 70 + offset_steps * ((4 * spacing + 9) / 10 + 68);
  endfunction

  // Most ck_lane cycles from LOCKED showing a port's last context until fec_valid, with the port's coarse delays in
  // words. At most 63 words a lane, the bound is 2(104k + 24).
  function automatic int evaluation_bound(int lanes, int coarse_words);
    return 2 * (41 * lanes + coarse_words + 24);
  endfunction

  // Fewest drops when candidates for some engines arrive within a window of ck_lane cycles
  function automatic int drop_lower_bound(int candidates, int window_cycles, int engines, int front_ends);
    int entries;
    int drained;
    int accepted;
    entries = window_cycles + 1;
    drained = engines * (QUEUE_REGION + window_cycles / ENGINE_CYCLES + 1);
    accepted = (entries < drained ? entries : drained) + PENDING_PER_FRONT_END * front_ends;
    return candidates > accepted ? candidates - accepted : 0;
  endfunction

endpackage
