// Lane allocator testbench
`timescale 1ns/1ps
module rx_lane_allocator_tb;

  import lane_reference_pkg::*;

  // Design ports
  logic          ck_lane;
  logic [799:0]  pma_data;
  logic [7:0]    pma_signal_ok;
  logic          fec_ck_half;
  logic [1599:0] fec_data;
  logic [7:0]    fec_valid;
  logic [23:0]   fec_port;
  logic [7:0]    fec_marker;
  logic [23:0]   fec_marker_pos;
  logic          link_ck_half;
  logic [7:0]    link_up;
  logic [7:0]    link_fault;
  logic          aclk;
  logic          aresetn;
  logic [15:0]   axi_awaddr;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [15:0]   axi_araddr;
  logic [2:0]    axi_arprot;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready;
  logic          lane_rst_n;
  logic          scan_clk;
  logic          scan_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  rx_lane_allocator dut (
    .ck_lane       (ck_lane),
    .pma_data      (pma_data),
    .pma_signal_ok (pma_signal_ok),
    .fec_ck_half   (fec_ck_half),
    .fec_data      (fec_data),
    .fec_valid     (fec_valid),
    .fec_port      (fec_port),
    .fec_marker    (fec_marker),
    .fec_marker_pos(fec_marker_pos),
    .link_ck_half  (link_ck_half),
    .link_up       (link_up),
    .link_fault    (link_fault),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .lane_rst_n    (lane_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  localparam real ACLK_PERIOD_NS = 1.882353;
  localparam real ACLK_START_NS = 0.313;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint TIME_WRAP_WATCHDOG_CYCLES = 3400000;

  string test_name;
  real   period_ns;
  real   half_ns;
  bit    settings_done;
  bit    long_wait;
  int    errors;

  initial begin
    settings_done = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9411765;
    half_ns = 2.0 * period_ns;
    settings_done = 1'b1;
  end

  // Count and print a failure
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == 60) $display("[%0.3f ns] further errors are counted but not printed", $realtime);
  endfunction

  // Lane clock from the run's period
  longint lane_edges;

  initial begin
    ck_lane = 1'b0;
    lane_edges = 0;
    wait (settings_done);
    forever begin
      lane_edges++;
      #(lane_edges * period_ns / 2.0 - $realtime);
      ck_lane = ~ck_lane;
    end
  end

  // AXI clock, unrelated in phase. It stays low through a long wait, which makes no access, to save simulation time.
  longint axi_edges;

  initial begin
    aclk = 1'b0;
    axi_edges = 0;
    wait (settings_done);
    forever begin
      #(ACLK_START_NS + axi_edges * ACLK_PERIOD_NS / 2.0 - $realtime);
      if (!long_wait || aclk) aclk = ~aclk;
      axi_edges++;
    end
  end

  // Scan held off
  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Reset and AXI pin values requested by the tasks. Every task is kept out of line in Verilator's C++
  // (no_inline_task), because inlining each call made one coroutine too large to compile in reasonable time. A design
  // input written inside such a task does not wake the combinational logic that reads it, so the tasks only set
  // requested and raise pins_requested, and the process below alone writes these pins.
  /*verilator lint_off IMPURE*/
  typedef struct {
    logic        lane_rst_n;
    logic        aresetn;
    logic [15:0] awaddr;
    logic [2:0]  awprot;
    logic        awvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        bready;
    logic [15:0] araddr;
    logic [2:0]  arprot;
    logic        arvalid;
    logic        rready;
  } pin_request_t;

  pin_request_t requested;
  event         pins_requested;

  // Apply the pin requests
  initial forever begin
    lane_rst_n = requested.lane_rst_n;
    aresetn = requested.aresetn;
    axi_awaddr = requested.awaddr;
    axi_awprot = requested.awprot;
    axi_awvalid = requested.awvalid;
    axi_wdata = requested.wdata;
    axi_wstrb = requested.wstrb;
    axi_wvalid = requested.wvalid;
    axi_bready = requested.bready;
    axi_araddr = requested.araddr;
    axi_arprot = requested.arprot;
    axi_arvalid = requested.arvalid;
    axi_rready = requested.rready;
    @(pins_requested);
  end

  // Request pin levels, and note the last aclk sample before a reset pin rises
  int axi_samples;
  int lane_release_sample;
  int axi_release_sample;

  function automatic void drive_lane_reset(logic level);
    if (level && !requested.lane_rst_n) lane_release_sample = axi_samples;
    requested.lane_rst_n = level;
    -> pins_requested;
  endfunction

  function automatic void drive_axi_reset(logic level);
    if (level && !requested.aresetn) axi_release_sample = axi_samples;
    requested.aresetn = level;
    -> pins_requested;
  endfunction

  function automatic void offer_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    requested.awaddr = address;
    requested.awprot = 3'(address[4:2]);
    requested.wdata = data;
    requested.wstrb = strobe;
    requested.awvalid = 1'b1;
    requested.wvalid = 1'b1;
    -> pins_requested;
  endfunction

  function automatic void withdraw_write();
    requested.awvalid = 1'b0;
    requested.wvalid = 1'b0;
    -> pins_requested;
  endfunction

  function automatic void offer_read(logic [15:0] address);
    requested.araddr = address;
    requested.arprot = 3'(address[4:2]);
    requested.arvalid = 1'b1;
    -> pins_requested;
  endfunction

  function automatic void withdraw_read();
    requested.arvalid = 1'b0;
    -> pins_requested;
  endfunction

  // Transmitter settings per physical lane
  longint tx_delay [8];
  int     tx_rotation [8];
  int     tx_skew [8][4];
  int     tx_group [8];
  int     tx_first [8];
  int     tx_size [8];
  int     tx_spacing [8];
  bit     tx_signal [8];
  bit     signal_drop [8];
  longint tx_change_cycle;
  longint lane_cycle;
  real    lane_edge_time;

  // Symbol m of a physical lane
  function automatic logic [9:0] lane_symbol(int lane, longint symbol);
    int     fec_lane;
    longint index;
    fec_lane = int'(floor_mod(symbol + tx_rotation[lane], 4));
    index = floor_div(symbol, 4) - tx_skew[lane][fec_lane];
    return source_symbol(port_key(tx_first[lane], tx_size[lane]), tx_spacing[lane], 4 * tx_group[lane] + fec_lane, index);
  endfunction

  // Bits of one lane cycle, first bit first
  function automatic logic [99:0] lane_bits(int lane, longint cycle);
    logic [99:0] bits;
    longint      first_bit;
    longint      position;
    logic [9:0]  symbol_value;
    if (!tx_signal[lane]) return noise_bits(stream_seed, lane, cycle);
    bits = '0;
    first_bit = 100 * cycle;
    for (longint m = floor_div(first_bit - tx_delay[lane], 10); m <= floor_div(first_bit + 99 - tx_delay[lane], 10); m++) begin
      symbol_value = lane_symbol(lane, m);
      for (int j = 0; j < 10; j++) begin
        position = symbol_bit_time(m, tx_delay[lane]) + j - first_bit;
        if (position >= 0 && position < 100) bits[position] = symbol_value[j];
      end
    end
    return bits;
  endfunction

  // Count lane cycles and note the time of the last edge
  always @(posedge ck_lane) begin
    lane_cycle = lane_cycle + 1;
    lane_edge_time = $realtime;
    if (lane_cycle % 1024 == 0) forget_edits_before(source_index() - 8000);
  end

  // Drive the next cycle's bits away from the sampling edge. A long wait holds the data with the signal low.
  always @(negedge ck_lane) begin
    if (!long_wait || pma_signal_ok != '0) begin
      for (int l = 0; l < LANES; l++) begin
        if (!long_wait) pma_data[100*l +: 100] <= lane_bits(l, lane_cycle + 1);
        pma_signal_ok[l] <= tx_signal[l] && !signal_drop[l] && !long_wait;
      end
    end
  end

  // Newest stream index on the transmitter side
  function automatic longint source_index();
    return floor_div(10 * lane_cycle, 4);
  endfunction

  // Checker settings per output lane
  localparam int PORT_IDLE = 0;
  localparam int PORT_FIRST = 1;
  localparam int PORT_TRACK = 2;
  localparam int PORT_BROKEN = 3;

  logic [6:0] expected_map;
  int     check_first [8];
  int     check_size [8];
  bit     move_pending [8];
  real    move_deadline [8];
  int     move_first [8];
  int     move_size [8];
  bit     judge;
  real    port_check_resume;
  longint old_stream_from [8];
  int     old_marker_allowance [8];
  int     reset_halves;

  // Monitor state per port, indexed by first lane
  int            port_state [8];
  longint        port_next_index [8];
  bit            drop_allowed [8];
  bit            valid_forbidden [8];
  longint        rise_not_before [8];
  bit            latency_pending [8];
  int            port_rises [8];
  int            port_falls [8];
  longint        port_words [8];
  logic [1599:0] held_data [8];
  logic [7:0]    held_marker [8];
  logic [23:0]   held_position [8];
  longint        held_edge [8];

  // Bound watches per port, from the release of its contexts to LOCKED and from LOCKED to fec_valid. A LOCKED read
  // is performed between its accept and its response, so each context's lock is known to lie after the accept of
  // the last read that showed it clear and no later than the response of the first that showed it set.
  bit     port_watched [8];
  bit     lock_judged [8];
  bit     evaluation_judged [8];
  int     watch_size [8];
  longint watch_release [8];
  int     watch_lock_limit [8];
  longint watch_rise [8];
  longint lock_clear_at [32];
  longint lock_shown_by [32];
  bit     lock_shown [32];
  longint last_rise [8];
  int     last_rise_size [8];
  int     lane_coarse [8];
  longint lane_coarse_read [8];
  int     watches_armed;
  int     lock_windows_judged;
  int     evaluation_windows_judged;
  int     windows_left;
  int     windows_unsettled;

  // Measurements
  bit     count_throughput;
  longint throughput_bits;
  longint throughput_halves;
  int     latency_cycles;
  int     latency_count;
  real    last_half_edge;
  logic [7:0] seen_valid;
  logic [7:0] seen_link_up;
  logic [7:0] seen_link_fault;

  // Words checked that hold a marker copy or a broken marker, and ports on which link_fault must not rise
  longint edited_words [8];
  bit     fault_forbidden [8];
  bit     fault_reported [8];

  // Measure pin-to-pin latency of a port's latest FEC lane in ck_lane edges. The bits of lane cycle k are on pma_data
  // at edge k, and a word is on fec_data from the fec_ck_half edge that rises with the ck_lane edge given. Edges are
  // counted rather than times divided by the period, which rounded either way with the period's last digit.
  function automatic void measure_latency(int first, int size, longint marker_index, longint output_edge);
    longint latest;
    longint bit_time;
    int     lane;
    longint first_bit_edge;
    longint last_bit_edge;
    int     cycles;
    int     last_bit_cycles;
    latest = -1;
    for (int n = 0; n < 4 * size; n++) begin
      lane = -1;
      for (int l = 0; l < LANES; l++) begin
        if (tx_first[l] == first && tx_size[l] == size && tx_group[l] == n / 4 && tx_signal[l]) lane = l;
      end
      if (lane < 0) return;
      bit_time = symbol_bit_time(physical_symbol(marker_index, n % 4, tx_rotation[lane], tx_skew[lane][n % 4]), tx_delay[lane]);
      if (bit_time > latest) latest = bit_time;
    end
    first_bit_edge = floor_div(latest, 100);
    last_bit_edge = floor_div(latest + 9, 100);
    if (output_edge < last_bit_edge) begin
      fail($sformatf("port %0d: marker on fec_data at ck_lane edge %0d, before its first symbol reached the pins at edge %0d",
                     first, output_edge, last_bit_edge));
      return;
    end

    // Judge the count from the symbol's first bit, the larger when the symbol spans two lane cycles
    cycles = int'(output_edge - first_bit_edge);
    last_bit_cycles = int'(output_edge - last_bit_edge);
    $display("[%0.3f ns] port %0d latency %0d ck_lane cycles from the first bit of the latest marker symbol (edge %0d to %0d), %0d from its last bit",
             $realtime, first, cycles, first_bit_edge, output_edge, last_bit_cycles);
    if (cycles > LATENCY_LIMIT) fail($sformatf("port %0d latency %0d ck_lane cycles exceeds %0d", first, cycles, LATENCY_LIMIT));
    // Check the latency as the interface counts it, from the edge that samples the symbol's last bit to the
    // fec_ck_half edge two ck_lane cycles after the launch, at which the decoder captures the word
    if (last_bit_cycles + 2 > LATENCY_LIMIT)
      fail($sformatf("port %0d latency to the capture edge %0d ck_lane cycles exceeds %0d", first, last_bit_cycles + 2, LATENCY_LIMIT));
    if (latency_count == 0 || cycles > latency_cycles) latency_cycles = cycles;
    latency_count++;
  endfunction

  // Check one valid word of a port against the transmitted streams
  function automatic void check_word(int first, int size, longint index, logic [1599:0] data, logic [7:0] marker,
                                     logic [23:0] position, longint output_edge);
    int          key;
    int          spacing;
    logic [199:0] expected;
    logic [199:0] received;
    int          differing;
    int          first_wrong;
    bit          marker_expected;
    int          marker_at;
    string       edited;
    key = port_key(first, size);
    spacing = tx_spacing[first];
    for (int i = 0; i < size; i++) begin
      expected = expected_word(key, spacing, i, index);
      received = data[200*(first+i) +: 200];
      if (expected != received) begin
        differing = 0;
        first_wrong = -1;
        for (int q = 0; q < 20; q++) begin
          if (expected[10*q +: 10] != received[10*q +: 10]) begin
            differing++;
            if (first_wrong < 0) first_wrong = q;
          end
        end
        fail($sformatf("port %0d output lane %0d word at index %0d: %0d symbols differ, first at q=%0d (FEC lane %0d, t=%0d) got %h expected %h",
                       first, first + i, index, differing, first_wrong, 4 * i + first_wrong % 4, first_wrong / 4,
                       received[10*first_wrong +: 10], expected[10*first_wrong +: 10]));
      end
    end
    marker_expected = expected_marker(key, spacing, index, marker_at);
    if (!range_edited(key, index - 5, index + 9)) begin
      edited = edited_markers(key, spacing, index, index + 4);
      if (edited != "") begin
        edited = {" (the word holds ", edited, ")"};
        edited_words[first]++;
      end
      for (int j = first; j < first + size; j++) begin
        if (marker[j] != marker_expected) begin
          fail($sformatf("port %0d output lane %0d word at index %0d: fec_marker %0d, expected %0d%s", first, j, index, marker[j], marker_expected, edited));
        end
        else if (marker_expected && position[3*j +: 3] != 3'(marker_at)) begin
          fail($sformatf("port %0d output lane %0d: fec_marker_pos %0d, expected %0d%s", first, j, position[3*j +: 3], marker_at, edited));
        end
      end
      if (marker_expected && latency_pending[first] && lane_cycle - tx_change_cycle > 400) begin
        measure_latency(first, size, index + marker_at, output_edge);
        latency_pending[first] = 1'b0;
      end
    end
    port_words[first]++;
  endfunction

  // Tell whether held words match the streams from a given index
  function automatic bit words_match(int first, int size, longint index, logic [1599:0] data0, logic [1599:0] data1, int count);
    int key;
    int spacing;
    logic [9:0] received;
    key = port_key(first, size);
    spacing = tx_spacing[first];
    for (int w = 0; w < count; w++) begin
      for (int i = 0; i < size; i++) begin
        for (int q = 0; q < 20; q++) begin
          received = (w == 0) ? data0[200*(first+i) + 10*q +: 10] : data1[200*(first+i) + 10*q +: 10];
          if (source_symbol(key, spacing, 4 * i + q % 4, index + 5 * w + q / 4) != received) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Find where the first valid words sit in the streams, then check them
  function automatic void resolve_port(int first, int size, logic [1599:0] data1, logic [7:0] marker1, logic [23:0] position1,
                                       longint edge1, int count);
    longint newest;
    longint found;
    newest = source_index() + 10;
    found = newest + 1;
    for (longint index = newest; index > newest - 6000; index--) begin
      if (words_match(first, size, index, held_data[first], data1, count)) begin
        found = index;
        break;
      end
    end
    if (found > newest) begin
      fail($sformatf("port %0d: valid data matches no stretch of the transmitted streams (lane %0d symbols %h %h %h %h)",
                     first, first, held_data[first][200*first +: 10], held_data[first][200*first+10 +: 10],
                     held_data[first][200*first+20 +: 10], held_data[first][200*first+30 +: 10]));
      port_state[first] = PORT_BROKEN;
      return;
    end
    check_word(first, size, found, held_data[first], held_marker[first], held_position[first], held_edge[first]);
    if (count == 2) check_word(first, size, found + 5, data1, marker1, position1, edge1);
    port_next_index[first] = found + 5 * count;
    port_state[first] = PORT_TRACK;
  endfunction

  // Note a port that stops delivering
  function automatic void port_fell(int first, int size);
    if (!drop_allowed[first]) fail($sformatf("port %0d: fec_valid fell without a cause", first));
    if (port_state[first] == PORT_FIRST) resolve_port(first, size, '0, '0, '0, 0, 1);
    port_state[first] = PORT_IDLE;
    port_falls[first]++;
  endfunction

  // Step one port's monitor by one word
  function automatic void step_port(int first, int size, bit valid, logic [1599:0] data, logic [7:0] marker, logic [23:0] position,
                                    longint output_edge);
    case (port_state[first])
      PORT_IDLE: begin
        if (valid) begin
          if (valid_forbidden[first]) fail($sformatf("port %0d: fec_valid rose while the port cannot be aligned", first));
          if (lane_cycle < rise_not_before[first]) begin
            fail($sformatf("port %0d: fec_valid rose %0d ck_lane cycles before its contexts can have locked again", first, rise_not_before[first] - lane_cycle));
          end
          last_rise[first] = lane_cycle;
          last_rise_size[first] = size;
          if (port_watched[first] && watch_rise[first] < 0) begin
            watch_rise[first] = lane_cycle;
            judge_evaluation(first, 1'b0);
          end
          held_data[first] = data;
          held_marker[first] = marker;
          held_position[first] = position;
          held_edge[first] = output_edge;
          port_state[first] = PORT_FIRST;
          port_rises[first]++;
          latency_pending[first] = 1'b1;
          $display("[%0.3f ns] port %0d (%0d lanes) valid", $realtime, first, size);
        end
      end
      PORT_FIRST: begin
        if (valid) resolve_port(first, size, data, marker, position, output_edge, 2);
        else port_fell(first, size);
      end
      PORT_TRACK: begin
        if (valid) begin
          check_word(first, size, port_next_index[first], data, marker, position, output_edge);
          port_next_index[first] += 5;
        end
        else begin
          port_fell(first, size);
        end
      end
      default: begin
        if (!valid) begin
          port_state[first] = PORT_IDLE;
          port_falls[first]++;
        end
      end
    endcase
  endfunction

  // Sample and check the outputs once per ck_half cycle
  function automatic void sample_outputs(real edge_time);
    logic [1599:0] data;
    logic [7:0]    valid;
    logic [7:0]    marker;
    logic [23:0]   position;
    logic [7:0]    up;
    logic [7:0]    fault;
    logic [23:0]   ports;
    int            size;
    bit            consistent;

    data = fec_data;
    valid = fec_valid;
    marker = fec_marker;
    position = fec_marker_pos;
    up = link_up;
    fault = link_fault;
    ports = fec_port;
    seen_valid = valid;
    seen_link_up = up;
    seen_link_fault = fault;

    // Check the forwarded clocks
    if (judge) begin
      if (last_half_edge > 0.0 && (edge_time - last_half_edge > half_ns + 0.01 || edge_time - last_half_edge < half_ns - 0.01)) begin
        fail($sformatf("fec_ck_half period %0.4f ns, expected %0.4f", edge_time - last_half_edge, half_ns));
      end
      if (edge_time - lane_edge_time > 0.002 || lane_edge_time - edge_time > 0.002) begin
        fail("fec_ck_half does not rise with ck_lane");
      end
      if (link_ck_half !== 1'b1) fail("link_ck_half is not in phase with fec_ck_half");
    end
    last_half_edge = edge_time;

    // Check outputs held low in lane reset
    if (!lane_rst_n) reset_halves++;
    else reset_halves = 0;
    if (reset_halves >= 8 && (valid != '0 || marker != '0 || position != '0 || up != '0 || fault != '0)) begin
      fail($sformatf("outputs not low in lane reset: valid %h marker %h pos %h up %h fault %h", valid, marker, position, up, fault));
    end
    if (!judge) return;

    // Apply moves whose deadline has passed
    for (int j = 0; j < LANES; j++) begin
      if (move_pending[j] && edge_time > move_deadline[j]) begin
        if (valid[j]) fail($sformatf("moved output lane %0d still valid two ck_half cycles after the map write's response", j));
        check_first[j] = move_first[j];
        check_size[j] = move_size[j];
        move_pending[j] = 1'b0;
        port_state[j] = PORT_IDLE;
        drop_allowed[j] = 1'b0;
        valid_forbidden[j] = 1'b0;
      end
    end

    // Check port tags
    if (edge_time > port_check_resume && ports != port_field(expected_map)) begin
      fail($sformatf("fec_port %h, the map %h gives %h", ports, expected_map, port_field(expected_map)));
    end

    // Check each port
    for (int first = 0; first < LANES; first++) begin
      if (check_first[first] != first) continue;
      size = check_size[first];
      consistent = 1'b1;
      for (int j = first; j < first + size; j++) begin
        if (check_first[j] != first || check_size[j] != size) consistent = 1'b0;
      end
      if (!consistent) continue;
      for (int j = first + 1; j < first + size; j++) begin
        if (valid[j] != valid[first]) fail($sformatf("port %0d: fec_valid %b on its lanes differs", first, valid));
        if (up[j] || fault[j]) fail($sformatf("link_up or link_fault on lane %0d, which is not the first lane of its port", j));
      end
      if (up[first] != valid[first]) fail($sformatf("port %0d: link_up %0d with fec_valid %0d", first, up[first], valid[first]));
      if (fault[first] && valid[first]) fail($sformatf("port %0d: link_fault with fec_valid", first));
      if (fault[first] && fault_forbidden[first] && !fault_reported[first]) begin
        fail($sformatf("port %0d: link_fault rose, but every FEC lane of the port carries its own lane number and the skew fits", first));
      end
      fault_reported[first] = fault[first];
      step_port(first, size, valid[first], data, marker, position, lane_cycle);
    end

    // Count delivered bits
    if (count_throughput) begin
      throughput_bits += 200 * $countones(valid);
      throughput_halves++;
    end
  endfunction

  // Pause the checks during a long wait, to save simulation time
  always @(posedge fec_ck_half) begin : output_monitor
    real edge_time;
    edge_time = $realtime;
    if (long_wait) begin
      last_half_edge = 0.0;
    end
    else begin
      #(period_ns / 4.0);
      sample_outputs(edge_time);
    end
  end

  // AXI handshake state
  int          write_accepts;
  int          write_responses;
  int          read_accepts;
  int          read_responses;
  bit          write_outstanding;
  bit          read_outstanding;
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  real         last_response_time;
  int          write_accept_sample;
  int          read_accept_sample;
  longint      read_accept_cycle;
  int          aresetn_low_samples;
  int          aresetn_high_samples;
  int          lane_low_samples;
  int          response_sample;
  bit          raised_at_response;
  bit          axi_judge;
  event        axi_sampled;

  // Check the AXI slave just before each aclk edge
  function automatic void sample_axi();
    bit write_accept;
    bit read_accept;
    axi_samples++;

    // Expect the slave's copy of aresetn from the third rising edge after the fall until four cycles after the rise
    if (!aresetn) begin
      aresetn_low_samples++;
      aresetn_high_samples = 0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      raised_at_response = 1'b0;
      if (aresetn_low_samples > AXI_RESET_ENTRY_EDGES && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("AXI ready or response high while aresetn is low");
      end
      return;
    end
    aresetn_low_samples = 0;
    aresetn_high_samples++;
    if (aresetn_high_samples <= AXI_RESET_HOLD_CYCLES && axi_samples > aresetn_high_samples
        && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail($sformatf("AXI ready or response high %0d aclk cycles after aresetn rose", aresetn_high_samples));
    end
    if (!axi_judge) return;

    // Expect the readies low from the third rising edge after lane_rst_n falls
    if (!lane_rst_n) lane_low_samples++;
    else lane_low_samples = 0;
    if (lane_low_samples > AXI_RESET_ENTRY_EDGES && (axi_awready || axi_wready || axi_arready)) fail("AXI ready high while lane_rst_n is low");
    if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ");
    if (axi_awready && !(axi_awvalid && axi_wvalid)) fail("axi_awready high without both write valids");
    write_accept = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
    read_accept = axi_arvalid && axi_arready;
    if (axi_bvalid) begin
      if (!write_outstanding) begin
        fail("write response without an accepted write");
      end
      else if (axi_bready) begin
        write_outstanding = 1'b0;
        write_responses++;
        last_bresp = axi_bresp;
        last_response_time = $realtime;
        response_sample = axi_samples;
        raised_at_response = (axi_awvalid && axi_wvalid) || axi_arvalid;
      end
    end
    if (axi_rvalid) begin
      if (!read_outstanding) begin
        fail("read response without an accepted read");
      end
      else if (axi_rready) begin
        read_outstanding = 1'b0;
        read_responses++;
        last_rresp = axi_rresp;
        last_rdata = axi_rdata;
        last_response_time = $realtime;
        response_sample = axi_samples;
        raised_at_response = (axi_awvalid && axi_wvalid) || axi_arvalid;
      end
    end
    if ((write_accept || read_accept) && (write_outstanding || read_outstanding)) fail("access accepted while another is outstanding");
    if (write_accept && read_accept) fail("a read and a write accepted in the same cycle");
    if ((write_accept || read_accept) && raised_at_response && axi_samples - response_sample < RESPONSE_TO_ACCEPT_CYCLES) begin
      fail($sformatf("access raised before the previous response accepted %0d aclk cycles after its handshake", axi_samples - response_sample));
    end
    if (write_accept || read_accept) raised_at_response = 1'b0;
    if (write_accept) begin
      write_outstanding = 1'b1;
      write_accepts++;
      write_accept_sample = axi_samples;
    end
    if (read_accept) begin
      read_outstanding = 1'b1;
      read_accepts++;
      read_accept_sample = axi_samples;
      read_accept_cycle = lane_cycle;
    end
  endfunction

  always @(negedge aclk) begin
    if (!long_wait) begin
      #(ACLK_PERIOD_NS / 2.0 - 0.03);
      sample_axi();
      -> axi_sampled;
    end
  end

  // Raise a write at the next falling aclk edge and wait until it is accepted
  task automatic axi_issue_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    /*verilator no_inline_task*/
    @(negedge aclk);
    axi_offer_write(address, data, strobe);
  endtask

  // Raise a write at once and wait until it is accepted
  task automatic axi_offer_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    /*verilator no_inline_task*/
    int accepts;
    int waited;
    accepts = write_accepts;
    waited = 0;
    offer_write(address, data, strobe);
    while (write_accepts == accepts && waited < 3000 && requested.aresetn) begin
      @(axi_sampled);
      waited++;
    end
    if (write_accepts == accepts && requested.aresetn) fail($sformatf("write to %h not accepted", address));
    @(negedge aclk);
    withdraw_write();
  endtask

  // Raise a read and wait until it is accepted
  task automatic axi_issue_read(logic [15:0] address);
    /*verilator no_inline_task*/
    int accepts;
    int waited;
    accepts = read_accepts;
    waited = 0;
    @(negedge aclk);
    offer_read(address);
    while (read_accepts == accepts && waited < 3000 && requested.aresetn) begin
      @(axi_sampled);
      waited++;
    end
    if (read_accepts == accepts && requested.aresetn) fail($sformatf("read of %h not accepted", address));
    @(negedge aclk);
    withdraw_read();
  endtask

  // Wait for a write response
  task automatic axi_wait_write(int responses, output logic [1:0] response);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (write_responses == responses && waited < 3000) begin
      @(axi_sampled);
      waited++;
    end
    if (write_responses == responses) fail("no write response");
    response = last_bresp;
  endtask

  // Wait for a read response
  task automatic axi_wait_read(int responses, output logic [1:0] response, output logic [31:0] data);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (read_responses == responses && waited < 3000) begin
      @(axi_sampled);
      waited++;
    end
    if (read_responses == responses) fail("no read response");
    response = last_rresp;
    data = last_rdata;
  endtask

  // Whole accesses
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    /*verilator no_inline_task*/
    int responses;
    responses = write_responses;
    axi_issue_write(address, data, strobe);
    axi_wait_write(responses, response);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [1:0] response, output logic [31:0] data);
    /*verilator no_inline_task*/
    int responses;
    responses = read_responses;
    axi_issue_read(address);
    axi_wait_read(responses, response, data);
    if (response == RESP_OKAY) note_read(address, data, read_accept_cycle, lane_cycle);
  endtask

  // Register model
  logic [31:0] model_scratch;
  int          model_spacing [8];

  // Read a register and compare the bits it holds
  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    /*verilator no_inline_task*/
    logic [1:0]  response;
    logic [31:0] data;
    axi_read(address, response, data);
    if (response != RESP_OKAY) fail($sformatf("read of %s (%h) returned response %0d", what, address, response));
    else if (data != expected) fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  // Read a register and return its value
  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    /*verilator no_inline_task*/
    logic [1:0] response;
    axi_read(address, response, data);
    if (response != RESP_OKAY) fail($sformatf("read of %h returned response %0d", address, response));
  endtask

  // Write and compare the response
  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected, string what);
    /*verilator no_inline_task*/
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != expected) fail($sformatf("write of %h to %s (%h) returned %0d, expected %0d", data, what, address, response, expected));
  endtask

  // Write the map and follow the move it causes
  task automatic write_map(logic [31:0] value, logic [3:0] strobe);
    /*verilator no_inline_task*/
    logic [1:0]  response;
    logic [31:0] merged;
    logic [6:0]  new_map;
    bit          legal;
    merged = merge_strobes({25'd0, expected_map}, value, strobe);
    new_map = merged[6:0];
    legal = map_legal(new_map);
    port_check_resume = 1.0e30;

    // Moved ports may stop before the response. A candidate reaches its engine within the missed-marker grace,
    // so only markers that passed the pins at most 64 cycles before the write can reach a cleared context.
    for (int j = 0; j < LANES && legal; j++) begin
      if (port_first(new_map, j) != port_first(expected_map, j) || port_size(new_map, j) != port_size(expected_map, j)) begin
        drop_allowed[port_first(expected_map, j)] = 1'b1;
        if (old_stream_from[j] < 0) old_stream_from[j] = lane_cycle - 64;
      end
    end

    axi_write(ADDR_MAP, value, strobe, response);
    if (response != (legal ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("map write %h (strobe %b) returned %0d, expected %0d", value, strobe, response, legal ? RESP_OKAY : RESP_SLVERR));
    end
    if (legal) apply_map(new_map, last_response_time);
    port_check_resume = last_response_time + 3.0 * half_ns;
  endtask

  // Follow a new map in the checker
  function automatic void apply_map(logic [6:0] new_map, real response_time);
    for (int j = 0; j < LANES; j++) begin
      if (port_first(new_map, j) != port_first(expected_map, j) || port_size(new_map, j) != port_size(expected_map, j)) begin
        drop_allowed[port_first(expected_map, j)] = 1'b1;
        close_watch(port_first(expected_map, j));
        close_watch(port_first(new_map, j));
        move_pending[j] = 1'b1;
        move_deadline[j] = response_time + 2.0 * half_ns + 0.05;
        move_first[j] = port_first(new_map, j);
        move_size[j] = port_size(new_map, j);
      end
    end
    expected_map = new_map;
  endfunction

  // Program a port's spacing
  task automatic write_spacing(int first, int spacing);
    /*verilator no_inline_task*/
    write_expect(ADDR_SPACING + 16'(4 * first), 32'(spacing), 4'hF, RESP_OKAY, "SPACING");
    model_spacing[first] = spacing;
  endtask

  // Count the markers of a lane's present streams whose first bit reaches the pins in a range of cycles
  function automatic int markers_sent(int lane, longint first_cycle, longint last_cycle);
    longint lowest;
    longint highest;
    int     count;
    count = 0;
    for (int f = 0; f < 4; f++) begin
      lowest = index_at_cycle(lane, f, first_cycle);
      highest = index_at_cycle(lane, f, last_cycle + 1) - 1;
      count += int'(floor_div(highest, tx_spacing[lane]) - floor_div(lowest - 1, tx_spacing[lane]));
    end
    return count;
  endfunction

  // Point the transmitter lanes of a port at its streams
  function automatic void configure_port(int first, int size, int spacing);
    for (int l = first; l < first + size; l++) begin
      // Allow one bad marker for each old-stream marker that a moved context can still take
      if (old_stream_from[l] >= 0) begin
        old_marker_allowance[l] += markers_sent(l, old_stream_from[l], lane_cycle);
        old_stream_from[l] = -1;
      end
      tx_first[l] = first;
      tx_size[l] = size;
      tx_group[l] = l - first;
      tx_spacing[l] = spacing;
    end
    tx_change_cycle = lane_cycle;
  endfunction

  // Wait for ck_lane cycles
  task automatic wait_cycles(int cycles);
    /*verilator no_inline_task*/
    repeat (cycles) @(posedge ck_lane);
  endtask

  // Wait until every move has reached its deadline
  task automatic wait_moves_done();
    /*verilator no_inline_task*/
    bit pending;
    do begin
      @(posedge ck_lane);
      pending = 1'b0;
      for (int j = 0; j < LANES; j++) pending |= move_pending[j];
    end while (pending);
  endtask

  // Wait until a port delivers checked data, reading LOCKED meanwhile while a watched context has not shown
  task automatic wait_port_valid(int first, int timeout);
    /*verilator no_inline_task*/
    longint      started;
    logic [31:0] locked;
    started = lane_cycle;
    while ((port_state[first] != PORT_TRACK || lock_pending(first)) && lane_cycle - started < timeout) begin
      if (any_lock_pending()) read_value(ADDR_LOCKED, locked);
      else @(posedge ck_lane);
    end
    if (port_state[first] != PORT_TRACK) fail($sformatf("port %0d did not align within %0d cycles", first, timeout));
    else drop_allowed[first] = 1'b0;
  endtask

  // Wait until every port of the map delivers
  task automatic wait_all_valid(int timeout);
    /*verilator no_inline_task*/
    for (int first = 0; first < LANES; first++) begin
      if (port_first(expected_map, first) == first) wait_port_valid(first, timeout);
    end
  endtask

  // Allow ten hunt steps of 4S + 640 physical symbols, 24 marker periods and a margin
  function automatic int acquire_cycles(int spacing);
    return (4 * spacing + 640) + 24 * spacing * 2 / 5 + 1500;
  endfunction

  // Watch the two bounds of some ports from the release of their contexts to hunt
  function automatic void watch_bounds(logic [7:0] ports, longint release_cycle, int spacing, int offset_steps);
    for (int first = 0; first < LANES; first++) begin
      if (ports[first]) begin
        close_watch(first);
        port_watched[first] = 1'b1;
        lock_judged[first] = 1'b0;
        evaluation_judged[first] = 1'b0;
        watch_size[first] = port_size(expected_map, first);
        watch_release[first] = release_cycle;
        watch_lock_limit[first] = lock_bound(spacing, offset_steps);
        watch_rise[first] = -1;
        for (int c = 4 * first; c < 4 * (first + watch_size[first]); c++) begin
          lock_shown[c] = 1'b0;
          lock_clear_at[c] = release_cycle;
        end
        watches_armed++;
      end
    end
  endfunction

  // Tell whether a watched port has a context that LOCKED has not shown yet
  function automatic bit lock_pending(int first);
    return port_watched[first] && !lock_judged[first];
  endfunction

  function automatic bit any_lock_pending();
    for (int first = 0; first < LANES; first++) if (lock_pending(first)) return 1'b1;
    return 1'b0;
  endfunction

  // Take a register read into the watches
  function automatic void note_read(logic [15:0] address, logic [31:0] data, longint accepted, longint answered);
    if (address == ADDR_LOCKED) begin
      for (int first = 0; first < LANES; first++) begin
        if (lock_pending(first) && accepted >= watch_release[first]) begin
          for (int c = 4 * first; c < 4 * (first + watch_size[first]); c++) begin
            if (lock_shown[c]) continue;
            if (data[c]) begin
              lock_shown[c] = 1'b1;
              lock_shown_by[c] = answered;
            end
            else begin
              lock_clear_at[c] = accepted;
            end
          end
          judge_lock(first);
        end
      end
    end
    if (address >= ADDR_DESKEW && address < ADDR_DESKEW + 16'd32) begin
      lane_coarse[(address - ADDR_DESKEW) / 4] = int'(data[5:0]);
      lane_coarse_read[(address - ADDR_DESKEW) / 4] = accepted;
    end
    for (int first = 0; first < LANES; first++) judge_evaluation(first, 1'b0);
  endfunction

  // Judge the bound from the release to LOCKED on the port's last context
  function automatic void judge_lock(int first);
    longint clear_at;
    longint shown_by;
    bit     all_shown;
    int     limit;
    limit = watch_lock_limit[first];
    clear_at = watch_release[first];
    shown_by = watch_release[first];
    all_shown = 1'b1;
    for (int c = 4 * first; c < 4 * (first + watch_size[first]); c++) begin
      if (lock_clear_at[c] > clear_at) clear_at = lock_clear_at[c];
      if (!lock_shown[c]) all_shown = 1'b0;
      else if (lock_shown_by[c] > shown_by) shown_by = lock_shown_by[c];
    end

    // A read after the limit that still shows a context clear settles it
    if (clear_at - watch_release[first] >= limit) begin
      fail($sformatf("port %0d: release to LOCKED bound: a context still clear %0d ck_lane cycles after its release, at most %0d allowed",
                     first, clear_at - watch_release[first], limit));
      lock_judged[first] = 1'b1;
      lock_windows_judged++;
      return;
    end
    if (!all_shown) return;
    lock_judged[first] = 1'b1;
    lock_windows_judged++;
    if (shown_by - watch_release[first] <= limit) begin
      $display("[%0.3f ns] port %0d: release to LOCKED %0d to %0d ck_lane cycles, at most %0d allowed",
               $realtime, first, clear_at - watch_release[first] + 1, shown_by - watch_release[first], limit);
    end
    else begin
      $display("[%0.3f ns] note: port %0d: release to LOCKED %0d to %0d ck_lane cycles, at most %0d allowed, not settled by the reads",
               $realtime, first, clear_at - watch_release[first] + 1, shown_by - watch_release[first], limit);
      windows_unsettled++;
    end
  endfunction

  // Bound from LOCKED to fec_valid of a port that rose, with its coarse delays from DESKEW reads after the rise, else at
  // the largest coarse delays
  function automatic int rise_bound(int first, int size, longint rise, output bit exact);
    int coarse;
    exact = 1'b1;
    coarse = 0;
    for (int l = first; l < first + size; l++) begin
      if (lane_coarse_read[l] < rise) exact = 1'b0;
      coarse += lane_coarse[l];
    end
    return evaluation_bound(size, exact ? coarse : MAX_COARSE_WORDS * size);
  endfunction

  // Judge the bound from LOCKED showing the port's last context to fec_valid. Ports that rose in between may have
  // been evaluated first, so their own bounds are added.
  function automatic void judge_evaluation(int first, bit final_call);
    longint shown_after;
    longint shown_by;
    longint rise;
    int     size;
    int     limit;
    int     waited_for;
    bit     exact;
    bit     other_exact;
    string  coarse_source;
    if (!port_watched[first] || evaluation_judged[first] || watch_rise[first] < 0) return;
    size = watch_size[first];
    rise = watch_rise[first];
    shown_after = watch_release[first];
    shown_by = watch_release[first];
    for (int c = 4 * first; c < 4 * (first + size); c++) begin
      if (!lock_shown[c]) begin
        if (final_call) begin
          $display("[%0.3f ns] port %0d: LOCKED to fec_valid not judged, LOCKED was not read after the port rose", $realtime, first);
          windows_left++;
          evaluation_judged[first] = 1'b1;
        end
        return;
      end
      if (lock_clear_at[c] > shown_after) shown_after = lock_clear_at[c];
      if (lock_shown_by[c] > shown_by) shown_by = lock_shown_by[c];
    end
    limit = rise_bound(first, size, rise, exact);
    if (!exact && !final_call) return;
    if (exact) coarse_source = "read";
    else coarse_source = "largest";
    waited_for = 0;
    for (int other = 0; other < LANES; other++) begin
      if (other != first && last_rise[other] > shown_after && last_rise[other] < rise) begin
        waited_for += rise_bound(other, last_rise_size[other], last_rise[other], other_exact);
      end
    end
    evaluation_judged[first] = 1'b1;
    evaluation_windows_judged++;
    if (rise - shown_after <= limit + waited_for) begin
      $display("[%0.3f ns] port %0d: LOCKED to fec_valid %0d to %0d ck_lane cycles, at most %0d allowed (%s coarse delays, %0d for ports evaluated first)",
               $realtime, first, rise - shown_by, rise - shown_after - 1, limit + waited_for, coarse_source, waited_for);
    end
    else if (rise - shown_by > limit + waited_for) begin
      fail($sformatf("port %0d: LOCKED to fec_valid bound: %0d ck_lane cycles or more, at most %0d allowed (%s coarse delays, %0d for ports evaluated first)",
                     first, rise - shown_by, limit + waited_for, coarse_source, waited_for));
    end
    else begin
      $display("[%0.3f ns] note: port %0d: LOCKED to fec_valid %0d to %0d ck_lane cycles, at most %0d allowed (%s coarse delays, %0d for ports evaluated first), not settled by the reads",
               $realtime, first, rise - shown_by, rise - shown_after - 1, limit + waited_for, coarse_source, waited_for);
      windows_unsettled++;
    end
  endfunction

  // Stop watching a port, and judge what the reads allow
  function automatic void close_watch(int first);
    if (!port_watched[first]) return;
    judge_evaluation(first, 1'b1);
    if (!lock_judged[first] || !evaluation_judged[first]) windows_left++;
    port_watched[first] = 1'b0;
  endfunction

  // Read LOCKED back to back while a watched context has not shown, then wait for a cycle
  task automatic follow_locks_until(longint cycle);
    /*verilator no_inline_task*/
    logic [31:0] locked;
    while (lane_cycle + 30 < cycle && any_lock_pending()) read_value(ADDR_LOCKED, locked);
    wait_until_cycle(cycle);
  endtask

  // Expect every context of some lanes locked by a given cycle
  task automatic expect_locked_by(logic [7:0] lanes, longint cycle, string what);
    /*verilator no_inline_task*/
    logic [31:0] locked;
    logic [31:0] expected;
    for (int l = 0; l < LANES; l++) expected[4*l +: 4] = lanes[l] ? 4'hF : 4'h0;
    if (lane_cycle > cycle) fail($sformatf("stimulus: %s checked %0d cycles late", what, lane_cycle - cycle));
    follow_locks_until(cycle);
    read_value(ADDR_LOCKED, locked);
    if ((locked & expected) != expected) fail($sformatf("%s: LOCKED %h, lock_bound allows no context of %h unlocked", what, locked, expected));
  endtask

  // Wait until a port raises link_fault
  task automatic wait_port_fault(int first, int timeout);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!seen_link_fault[first] && waited < timeout) begin
      @(posedge ck_lane);
      waited++;
    end
    if (!seen_link_fault[first]) fail($sformatf("port %0d raised no link_fault within %0d cycles", first, timeout));
  endtask

  // Wait until symbol index has reached the pins on every lane
  task automatic wait_pin_index(longint index);
    /*verilator no_inline_task*/
    longint latest_delay;
    latest_delay = 0;
    for (int l = 0; l < LANES; l++) begin
      if (tx_delay[l] > latest_delay) latest_delay = tx_delay[l];
    end
    while (100 * lane_cycle < 40 * (index + 8) + latest_delay) @(posedge ck_lane);
  endtask

  // Wait until a lane cycle has begun
  task automatic wait_until_cycle(longint cycle);
    /*verilator no_inline_task*/
    while (lane_cycle < cycle) @(posedge ck_lane);
  endtask

  // First stream index of a FEC lane whose first bit reaches the pins in a given cycle or later
  function automatic longint index_at_cycle(int lane, int fec_lane, longint cycle);
    return floor_div(100 * cycle - tx_delay[lane] - 10 * slot_position(fec_lane, tx_rotation[lane]) + 39, 40) - tx_skew[lane][fec_lane];
  endfunction

  // Pin cycle of the last bit of the markers that start at a stream index on a lane
  function automatic longint marker_end_cycle(int lane, longint index);
    longint last_bit;
    longint bit_time;
    last_bit = 0;
    for (int f = 0; f < 4; f++) begin
      bit_time = symbol_bit_time(physical_symbol(index, f, tx_rotation[lane], tx_skew[lane][f]) + 16, tx_delay[lane]) + 9;
      if (bit_time > last_bit) last_bit = bit_time;
    end
    return floor_div(last_bit, 100);
  endfunction

  // Pin cycles of the first bit of the earliest and the last bit of the latest marker at a stream index, over some lanes
  function automatic longint markers_begin(logic [7:0] lanes, longint index);
    longint first_bit;
    longint bit_time;
    first_bit = -1;
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < 4 && lanes[l]; f++) begin
        bit_time = symbol_bit_time(physical_symbol(index, f, tx_rotation[l], tx_skew[l][f]), tx_delay[l]);
        if (first_bit < 0 || bit_time < first_bit) first_bit = bit_time;
      end
    end
    return floor_div(first_bit, 100);
  endfunction

  function automatic longint markers_end(logic [7:0] lanes, longint index);
    longint last_cycle;
    last_cycle = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l] && marker_end_cycle(l, index) > last_cycle) last_cycle = marker_end_cycle(l, index);
    end
    return last_cycle;
  endfunction

  // Pull pma_signal_ok of some lanes low in exactly one lane cycle, with the data left running
  task automatic pulse_signal(logic [7:0] lanes, longint cycle);
    /*verilator no_inline_task*/
    if (lane_cycle >= cycle - 1) fail($sformatf("stimulus: pulse for cycle %0d requested in cycle %0d", cycle, lane_cycle));
    while (lane_cycle < cycle - 1) @(posedge ck_lane);
    for (int l = 0; l < LANES; l++) signal_drop[l] = lanes[l];
    @(posedge ck_lane);
    for (int l = 0; l < LANES; l++) signal_drop[l] = 1'b0;
  endtask

  // LANE_NUMBER of each lane as last seen with all its contexts locked
  logic [31:0] locked_numbers [8];

  // Expect LANE_NUMBER of a lane to keep the numbers of the last lock while some of its contexts are out of lock.
  // LOCKED is read afterwards, and those contexts must not have locked again by then.
  task automatic expect_numbers_kept(int lane, logic [3:0] slots, string what);
    /*verilator no_inline_task*/
    logic [31:0] numbers;
    logic [31:0] locked;
    read_value(ADDR_LANE_NUMBER + 16'(4 * lane), numbers);
    read_value(ADDR_LOCKED, locked);
    if ((locked[4*lane +: 4] & slots) != 0) fail($sformatf("stimulus: %s read after lane %0d locked again (LOCKED %h)", what, lane, locked));
    else if (numbers != locked_numbers[lane]) fail($sformatf("%s: LANE_NUMBER[%0d] %h, the last lock gave %h", what, lane, numbers, locked_numbers[lane]));
  endtask

  // Check lock, lane numbers and applied deskew of an aligned port, and return the common grid phase or -1
  task automatic check_port_registers(int first, output int grid);
    /*verilator no_inline_task*/
    int          size;
    logic [31:0] locked;
    logic [31:0] numbers;
    logic [31:0] deskew;
    int          reported_rotation [8];
    int          applied [8][4];
    int          lane_grid [8];
    longint      unit_time [8][4];
    longint      latest;
    longint      lane_error;
    int          fec_lane;
    int          smallest;
    bit          common;
    size = port_size(expected_map, first);
    read_value(ADDR_LOCKED, locked);
    for (int l = first; l < first + size; l++) begin
      if (locked[4*l +: 4] != 4'hF) fail($sformatf("LOCKED %h: lane %0d of aligned port %0d not locked", locked, l, first));
      read_value(ADDR_LANE_NUMBER + 16'(4 * l), numbers);
      read_value(ADDR_DESKEW + 16'(4 * l), deskew);
      if (numbers[31:20] != 0 || deskew[31:24] != 0) fail($sformatf("unlisted bits set in LANE_NUMBER or DESKEW of lane %0d", l));
      reported_rotation[l] = int'(deskew[7:6]);
      locked_numbers[l] = numbers;
      for (int s = 0; s < 4; s++) begin
        if (int'(numbers[5*s +: 5]) != 4 * tx_group[l] + int'(floor_mod(s - reported_rotation[l], 4))) begin
          fail($sformatf("LANE_NUMBER[%0d] %h with rotation %0d does not hold lanes %0d to %0d in cyclic order",
                         l, numbers, reported_rotation[l], 4 * tx_group[l], 4 * tx_group[l] + 3));
        end
        applied[l][s] = 5 * int'(deskew[5:0]) + int'(deskew[8+4*s +: 4]);
        if (int'(deskew[8+4*s +: 4]) > FINE_DEPTH) fail($sformatf("DESKEW[%0d] %h: fine delay beyond FINE_DEPTH", l, deskew));
      end
      lane_grid[l] = grid_phase(reported_rotation[l], tx_rotation[l], tx_delay[l]);
      $display("[%0.3f ns] lane %0d: LANE_NUMBER %h DESKEW %h, symbol grid %0d", $realtime, l, numbers, deskew, lane_grid[l]);
    end

    // Report a grid that differs between lanes, which the pins cannot see
    common = 1'b1;
    for (int l = first; l < first + size; l++) common &= (lane_grid[l] == lane_grid[first]);
    grid = common ? lane_grid[first] : -1;
    if (!common) $display("[%0.3f ns] note: port %0d lanes sit on different symbol grids", $realtime, first);

    // Delay nothing on the latest FEC lane
    smallest = 1 << 30;
    for (int l = first; l < first + size; l++) begin
      for (int s = 0; s < 4; s++) if (applied[l][s] < smallest) smallest = applied[l][s];
    end
    if (smallest != 0) fail($sformatf("port %0d: the latest FEC lane is delayed by %0d symbols", first, smallest));

    // Compare applied delays with the pins, exactly within a lane and to one symbol between lanes
    latest = -(64'sd1 << 40);
    for (int l = first; l < first + size; l++) begin
      for (int s = 0; s < 4; s++) begin
        fec_lane = int'(floor_mod(s - reported_rotation[l], 4));
        unit_time[l][s] = marker_unit_time(0, fec_lane, tx_rotation[l], tx_skew[l][fec_lane], tx_delay[l], lane_grid[l]);
        if (unit_time[l][s] > latest) latest = unit_time[l][s];
      end
    end
    for (int l = first; l < first + size; l++) begin
      lane_error = longint'(applied[l][0]) - (latest - unit_time[l][0]);
      for (int s = 0; s < 4; s++) begin
        if (longint'(applied[l][s]) - (latest - unit_time[l][s]) != lane_error || lane_error > 1 || lane_error < -1) begin
          fail($sformatf("DESKEW[%0d] slot %0d applies %0d symbols, the pins need %0d", l, s, applied[l][s], latest - unit_time[l][s]));
        end
      end
    end
  endtask

  // Read the counters of every lane
  task automatic read_counters(output int drops, output int bad [8], output int losses [8]);
    /*verilator no_inline_task*/
    logic [31:0] value;
    read_value(ADDR_CANDIDATE_DROPS, value);
    drops = int'(value[15:0]);
    if (value[31:16] != 0) fail("unlisted bits set in CANDIDATE_DROPS");
    for (int l = 0; l < LANES; l++) begin
      read_value(ADDR_BAD_MARKERS + 16'(4 * l), value);
      bad[l] = int'(value[15:0]);
      read_value(ADDR_LOCK_LOSSES + 16'(4 * l), value);
      losses[l] = int'(value[15:0]);
    end
  endtask

  // Expect every counter to be zero
  task automatic expect_clean_counters(string phase);
    /*verilator no_inline_task*/
    int drops;
    int bad [8];
    int losses [8];
    read_counters(drops, bad, losses);
    if (drops != 0) fail($sformatf("%s: CANDIDATE_DROPS %0d", phase, drops));
    for (int l = 0; l < LANES; l++) begin
      if (bad[l] != 0) fail($sformatf("%s: BAD_MARKERS[%0d] %0d", phase, l, bad[l]));
      if (losses[l] != 0) fail($sformatf("%s: LOCK_LOSSES[%0d] %0d", phase, l, losses[l]));
    end
  endtask

  // Compare STATUS with the outputs
  task automatic check_status(string phase);
    /*verilator no_inline_task*/
    logic [31:0] status;
    logic [31:0] expected;
    expected = {8'd0, pma_signal_ok, seen_link_fault, seen_link_up};
    read_value(ADDR_STATUS, status);
    if (status != expected) fail($sformatf("%s: STATUS %h, the outputs give %h", phase, status, expected));
  endtask

  // Reset and release both pins
  task automatic start_run();
    /*verilator no_inline_task*/
    requested = '{lane_rst_n: 1'b0, aresetn: 1'b0, bready: 1'b1, rready: 1'b1, default: '0};
    -> pins_requested;
    wait_cycles(30);
    #(period_ns * 0.3);
    drive_axi_reset(1'b1);
    wait_cycles(3);
    #(period_ns * 0.6);
    drive_lane_reset(1'b1);
    wait_cycles(24);
    judge = 1'b1;
    axi_judge = 1'b1;
  endtask

  // Forget the lane-domain state after lane_rst_n
  function automatic void lane_domain_cleared();
    expected_map = 7'd0;
    model_scratch = 32'd0;
    for (int j = 0; j < LANES; j++) begin
      model_spacing[j] = RESET_SPACING;
      check_first[j] = 0;
      check_size[j] = 8;
      move_pending[j] = 1'b0;
      port_state[j] = PORT_IDLE;
      drop_allowed[j] = 1'b0;
      valid_forbidden[j] = 1'b0;
      rise_not_before[j] = 0;
      close_watch(j);
      old_stream_from[j] = -1;
      old_marker_allowance[j] = 0;
      locked_numbers[j] = '0;
    end
  endfunction

  // Put the transmitter and the checker into their start state
  function automatic void initialize_bench();
    lane_cycle = 0;
    tx_change_cycle = 0;
    judge = 1'b0;
    axi_judge = 1'b0;
    port_check_resume = 0.0;
    reset_halves = 0;
    count_throughput = 1'b0;
    throughput_bits = 0;
    throughput_halves = 0;
    latency_cycles = 0;
    latency_count = 0;
    last_half_edge = 0.0;
    seen_valid = '0;
    seen_link_up = '0;
    seen_link_fault = '0;
    write_accepts = 0;
    write_responses = 0;
    read_accepts = 0;
    read_responses = 0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    last_bresp = '0;
    last_rresp = '0;
    last_rdata = '0;
    last_response_time = 0.0;
    axi_samples = 0;
    write_accept_sample = 0;
    read_accept_sample = 0;
    aresetn_low_samples = 0;
    aresetn_high_samples = 0;
    lane_low_samples = 0;
    response_sample = 0;
    raised_at_response = 1'b0;
    lane_release_sample = 0;
    axi_release_sample = 0;
    watches_armed = 0;
    lock_windows_judged = 0;
    evaluation_windows_judged = 0;
    windows_left = 0;
    windows_unsettled = 0;
    for (int l = 0; l < LANES; l++) begin
      port_watched[l] = 1'b0;
      last_rise[l] = -1;
      lane_coarse_read[l] = -1;
      tx_delay[l] = 0;
      tx_rotation[l] = l % 4;
      for (int f = 0; f < 4; f++) tx_skew[l][f] = 0;
      tx_group[l] = l;
      tx_first[l] = 0;
      tx_size[l] = 8;
      tx_spacing[l] = RESET_SPACING;
      tx_signal[l] = 1'b1;
      signal_drop[l] = 1'b0;
      port_rises[l] = 0;
      port_falls[l] = 0;
      port_words[l] = 0;
      edited_words[l] = 0;
      fault_forbidden[l] = 1'b0;
      fault_reported[l] = 1'b0;
      latency_pending[l] = 1'b0;
      port_next_index[l] = 0;
    end
    lane_domain_cleared();
    long_wait = 1'b0;
    pma_data = '0;
    pma_signal_ok = '1;
    requested = '{lane_rst_n: 1'b0, aresetn: 1'b0, default: '0};
    -> pins_requested;
  endfunction

  // Reset the lane domains and bring up a map with one spacing on every port. Each lane keeps its delay and rotation and
  // loses any FEC-lane skew.
  task automatic restart_lanes(logic [6:0] map, int spacing);
    /*verilator no_inline_task*/
    int grid;
    judge = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      tx_signal[l] = 1'b1;
      for (int f = 0; f < 4; f++) tx_skew[l][f] = 0;
    end
    drive_lane_reset(1'b0);
    wait_cycles(40);
    #(period_ns * 0.45);
    drive_lane_reset(1'b1);
    lane_domain_cleared();
    configure_port(0, 8, spacing);
    wait_cycles(12);
    judge = 1'b1;
    for (int p = 0; p < LANES; p++) write_spacing(p, spacing);
    if (map != expected_map) begin
      write_map({25'd0, map}, 4'hF);
      wait_moves_done();
      for (int first = 0; first < LANES; first++) begin
        if (port_first(map, first) == first) configure_port(first, port_size(map, first), spacing);
      end
    end
    wait_all_valid(acquire_cycles(spacing));
    for (int first = 0; first < LANES; first++) begin
      if (port_first(map, first) == first) check_port_registers(first, grid);
    end
  endtask

  // Tell whether the first symbols of the markers at a stream index reach the pins in one cycle on some lanes
  function automatic bit markers_in_one_cycle(logic [7:0] lanes, longint index);
    longint cycle;
    longint first_bit_cycle;
    cycle = -1;
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < 4 && lanes[l]; f++) begin
        first_bit_cycle = floor_div(symbol_bit_time(physical_symbol(index, f, tx_rotation[l], tx_skew[l][f]), tx_delay[l]), 100);
        if (cycle < 0) cycle = first_bit_cycle;
        else if (first_bit_cycle != cycle) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Give the lane number that a context slot of a lane held at its last lock, and the context of a lane number
  function automatic int number_in_slot(int lane, int slot);
    return int'(locked_numbers[lane][5*slot +: 5]);
  endfunction

  function automatic int context_of_number(int lane, int number);
    for (int s = 0; s < 4; s++) if (number_in_slot(lane, s) == number) return 4 * lane + s;
    fail($sformatf("stimulus: lane %0d locked no context with lane number %0d (LANE_NUMBER %h)", lane, number, locked_numbers[lane]));
    return 4 * lane;
  endfunction

  // Sustained 1x800G workload with moderate skew
  task automatic run_workload();
    /*verilator no_inline_task*/
    longint delays [8] = '{1200, 2, 2400, 3193, 560, 1801, 2950, 3340};
    int     rotations [8] = '{2, 0, 3, 1, 1, 3, 0, 2};
    int     grid;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = rotations[l];
    end
    configure_port(0, 8, 241);
    start_run();
    write_spacing(0, 241);
    watch_bounds(8'h01, lane_cycle + SPACING_NEW_CYCLES, 241, 9);
    write_map(32'h0, 4'hF);
    wait_all_valid(acquire_cycles(241));
    check_port_registers(0, grid);
    count_throughput = 1'b1;
    wait_cycles(3000);
    count_throughput = 1'b0;
    expect_clean_counters("workload");
    check_status("workload");
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED");
    if (throughput_halves == 0) fail("no throughput window");
    else begin
      $display("FIGURE lane_bits_per_cycle %0d", throughput_bits / (2 * throughput_halves));
      if (throughput_bits != 800 * 2 * throughput_halves) fail($sformatf("%0d valid bits in %0d ck_lane cycles", throughput_bits, 2 * throughput_halves));
    end
    if (latency_count == 0) fail("no latency measured");
    run_marker_flags();
  endtask

  // Marker edits of one step of run_marker_flags: counters, checked words and port falls before it
  int     flag_bad [8];
  longint flag_words [8];
  int     flag_falls [8];

  task automatic note_marker_edits();
    /*verilator no_inline_task*/
    int drops;
    int losses [8];
    read_counters(drops, flag_bad, losses);
    for (int p = 0; p < LANES; p++) begin
      flag_words[p] = edited_words[p];
      flag_falls[p] = port_falls[p];
    end
  endtask

  // Expect the words with edited markers checked on some ports, the bad markers given on each lane, no lock loss, and
  // every port up throughout
  task automatic expect_marker_edits(logic [7:0] ports, int words, int expected_bad [8], string what);
    /*verilator no_inline_task*/
    int drops;
    int bad [8];
    int losses [8];
    read_counters(drops, bad, losses);
    for (int p = 0; p < LANES; p++) begin
      if (ports[p] && edited_words[p] - flag_words[p] != words) begin
        fail($sformatf("%s: fec_marker of port %0d checked on %0d words that hold the edited markers, expected %0d", what, p,
                       edited_words[p] - flag_words[p], words));
      end
      if (port_first(expected_map, p) == p && (port_falls[p] != flag_falls[p] || !seen_valid[p])) fail($sformatf("%s: port %0d did not stay up", what, p));
      if (bad[p] - flag_bad[p] != expected_bad[p] || losses[p] != 0) begin
        fail($sformatf("%s: lane %0d counted %0d bad markers and %0d lock losses, expected %0d and 0", what, p, bad[p] - flag_bad[p], losses[p],
                       expected_bad[p]));
      end
    end
  endtask

  // fec_marker marks the port's markers: not a copy of a marker in the payload, and also a marker with its lane-number
  // complement broken. The output monitor checks the flag and its position exactly in the words that hold them.
  task automatic run_marker_flags();
    /*verilator no_inline_task*/
    longint delays [8] = '{1, 411, 821, 1231, 1641, 2001, 211, 621};
    int     copied [5] = '{0, 0, 1, 2, 3};
    int     shown [5] = '{0, 2, 1, 2, 3};
    int     expected_bad [8];
    int     spacing;
    int     grid;
    int     key;
    int     first;
    int     lane;
    int     base;
    longint period;
    spacing = 1001;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l + 1) % 4;
    end
    $display("[%0.3f ns] marker flags: 8x100G, spacing %0d", $realtime, spacing);
    restart_lanes(7'h7F, spacing);

    for (int m = 0; m < 2; m++) begin
      if (m == 1) begin
        $display("[%0.3f ns] marker flags: 1x800G", $realtime);
        for (int l = 0; l < LANES; l++) drop_allowed[l] = 1'b1;
        write_map(32'h00, 4'hF);
        wait_moves_done();
        configure_port(0, 8, spacing);
        wait_all_valid(acquire_cycles(spacing));
        check_port_registers(0, grid);
      end
      first = (m == 0) ? 1 : 0;
      lane = (m == 0) ? 1 : 4;
      key = port_key(first, (m == 0) ? 1 : 8);
      base = 4 * (lane - first);

      // Copy markers into the payload half a marker period after a true marker, one period apart: FEC lane 4i of
      // output lane 1 (8x100G) or 4 (1x800G) with its own lane number and with another, then FEC lanes 4i+1 to 4i+3
      $display("[%0.3f ns] marker copies in the payload of FEC lanes %0d to %0d on output lane %0d", $realtime, base, base + 3, lane);
      note_marker_edits();
      period = floor_div(source_index(), spacing) + 1;
      for (int i = 0; i < 5; i++) add_marker_copy(key, base + copied[i], base + shown[i], (period + i) * spacing + spacing / 2);
      wait_pin_index((period + 4) * spacing + spacing / 2 + 5);
      wait_cycles(2 * LATENCY_LIMIT);
      for (int l = 0; l < LANES; l++) expected_bad[l] = (l == lane) ? 5 : 0;
      expect_marker_edits(8'h01 << first, 5, expected_bad, $sformatf("marker copies on output lane %0d", lane));

      // Break the lane-number complement of the true marker of FEC lane 4i: on every port of 8x100G at once, and on
      // 1x800G on FEC lane 16 alone and a period later on every FEC lane 4i
      $display("[%0.3f ns] lane-number complement broken on FEC lane 4i", $realtime);
      note_marker_edits();
      period = floor_div(source_index(), spacing) + 1;
      if (m == 0) begin
        for (int p = 0; p < LANES; p++) add_broken_complement(port_key(p, 1), 0, period * spacing, period * spacing + 4);
        for (int l = 0; l < LANES; l++) expected_bad[l] = 1;
      end
      else begin
        add_broken_complement(key, 16, period * spacing, period * spacing + 4);
        period++;
        for (int i = 0; i < LANES; i++) add_broken_complement(key, 4 * i, period * spacing, period * spacing + 4);
        for (int l = 0; l < LANES; l++) expected_bad[l] = (l == 4) ? 2 : 1;
      end
      wait_pin_index(period * spacing + 5);
      wait_cycles(2 * LATENCY_LIMIT);
      expect_marker_edits((m == 0) ? 8'hFF : 8'h01, m + 1, expected_bad, "broken lane-number complement");
    end
    check_status("marker flags");
  endtask

  // Breakout maps with a different spacing per port
  task automatic run_breakout();
    /*verilator no_inline_task*/
    int         spacings [8] = '{163, 177, 171, 199, 222, 187, 240, 256};
    longint     delays [8] = '{400, 1201, 0, 842, 1500, 90, 1010, 310};
    logic [6:0] maps [4] = '{7'h01, 7'h07, 7'h7F, 7'h0B};
    int         grid;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (3 * l + 1) % 4;
    end
    start_run();
    for (int p = 0; p < LANES; p++) write_spacing(p, spacings[p]);
    foreach (maps[m]) begin
      $display("[%0.3f ns] breakout map %h", $realtime, maps[m]);
      write_map({25'd0, maps[m]}, 4'hF);
      wait_moves_done();
      for (int first = 0; first < LANES; first++) begin
        if (port_first(maps[m], first) == first) configure_port(first, port_size(maps[m], first), spacings[first]);
      end
      wait_all_valid(acquire_cycles(256));
      for (int first = 0; first < LANES; first++) begin
        if (port_first(maps[m], first) == first) check_port_registers(first, grid);
      end
      check_status("breakout");
      wait_cycles(320);

      // Send lane numbers 4 to 7 on every 100G port, which then faults
      if (maps[m] == 7'h7F) begin
        $display("[%0.3f ns] lane numbers 4 to 7 on every 100G port", $realtime);
        for (int l = 0; l < LANES; l++) begin
          drop_allowed[l] = 1'b1;
          tx_signal[l] = 1'b0;
        end
        wait_cycles(24);
        for (int l = 0; l < LANES; l++) begin
          valid_forbidden[l] = 1'b1;
          tx_group[l] = 1;
          tx_signal[l] = 1'b1;
        end
        tx_change_cycle = lane_cycle;
        for (int l = 0; l < LANES; l++) wait_port_fault(l, acquire_cycles(256));
        read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED with wrong lane numbers");
        check_status("wrong lane numbers");

        // Restore the lane numbers, and expect the faults to clear once the contexts leave lock
        for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b0;
        wait_cycles(40);
        if (seen_link_fault != '0) fail($sformatf("link_fault %b 40 cycles after every context left lock", seen_link_fault));
        for (int l = 0; l < LANES; l++) begin
          valid_forbidden[l] = 1'b0;
          tx_group[l] = 0;
          tx_signal[l] = 1'b1;
        end
        tx_change_cycle = lane_cycle;
      end
    end
    begin
      int drops;
      int bad [8];
      int losses [8];
      read_counters(drops, bad, losses);
      if (drops != 0) fail($sformatf("breakout: CANDIDATE_DROPS %0d", drops));
      for (int l = 0; l < LANES; l++) if (losses[l] != 0) fail($sformatf("breakout: LOCK_LOSSES[%0d] %0d after moves only", l, losses[l]));
    end
  endtask

  // Port moves while other ports run
  task automatic run_port_move();
    /*verilator no_inline_task*/
    longint delays [8] = '{700, 21, 1403, 64, 980, 1200, 360, 1111};
    int     grid;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l + 2) % 4;
    end
    start_run();
    write_spacing(0, 173);
    write_spacing(1, 167);
    write_spacing(2, 181);
    write_spacing(4, 233);
    write_spacing(5, 191);
    write_map(32'h0B, 4'hF);
    wait_moves_done();
    configure_port(0, 1, 173);
    configure_port(1, 1, 167);
    configure_port(2, 2, 181);
    configure_port(4, 4, 233);
    wait_all_valid(acquire_cycles(233));
    for (int first = 0; first < LANES; first++) begin
      if (port_first(expected_map, first) == first) check_port_registers(first, grid);
    end

    // Writes that move nothing
    $display("[%0.3f ns] writes that move nothing", $realtime);
    write_spacing(6, 211);
    write_map(32'h0B, 4'hF);
    write_map(32'h19, 4'hF);
    write_map(32'hFFFF_FF8B, 4'hF);
    wait_cycles(200);

    // Move 400G into 100G, 100G and 200G, the second write during the first move
    $display("[%0.3f ns] move lanes 4 to 7", $realtime);
    write_map(32'h0F, 4'hF);
    write_map(32'h2F, 4'hF);
    wait_moves_done();
    configure_port(4, 1, 233);
    configure_port(5, 1, 191);
    configure_port(6, 2, 211);
    watch_bounds(8'h70, lane_cycle, 233, 0);
    wait_all_valid(acquire_cycles(233));
    for (int first = 4; first < LANES; first++) begin
      if (port_first(expected_map, first) == first) check_port_registers(first, grid);
    end
    wait_cycles(200);

    // Move them back while lanes 0 to 3 run, and pulse aresetn during the move. The AXI reset leaves the move and the
    // alignment going, and the port comes up within its bound.
    $display("[%0.3f ns] move lanes 4 to 7 back, with aresetn pulsed during the move", $realtime);
    write_map(32'h0B, 4'hF);
    @(negedge aclk);
    drive_axi_reset(1'b0);
    repeat (4) @(negedge aclk);
    drive_axi_reset(1'b1);
    wait_moves_done();
    configure_port(4, 4, 233);
    watch_bounds(8'h10, lane_cycle, 233, 0);
    wait_all_valid(acquire_cycles(233));
    check_port_registers(4, grid);
    read_expect(ADDR_MAP, 32'h0B, "MAP after aresetn during a move");
    read_expect(ADDR_SPACING + 16'd16, 32'd233, "SPACING[4] after aresetn during a move");

    // Join lanes 0 and 1 while 2-3 and 4-7 run. Lane 1 keeps the numbers of its last lock, as port 1, while its contexts
    // take markers of the new port in hunt and verify.
    $display("[%0.3f ns] join lanes 0 and 1", $realtime);
    write_map(32'h03, 4'hF);
    wait_moves_done();
    configure_port(0, 2, 173);
    watch_bounds(8'h01, lane_cycle, 173, 0);
    begin
      longint period;
      period = floor_div(index_at_cycle(1, 0, lane_cycle + 4), 173) + 1;
      wait_until_cycle(markers_end(8'h02, period * 173) + 40);
      if (lane_cycle + 60 > markers_begin(8'h02, (period + 2) * 173)) fail("stimulus: LANE_NUMBER[1] checked too late");
      expect_numbers_kept(1, 4'hF, "LANE_NUMBER[1] after a move, before the lane locks again");
    end
    wait_all_valid(acquire_cycles(173));
    check_port_registers(0, grid);
    wait_cycles(300);
    begin
      int drops;
      int bad [8];
      int losses [8];
      read_counters(drops, bad, losses);
      if (drops != 0) fail($sformatf("port move: CANDIDATE_DROPS %0d", drops));
      for (int l = 0; l < LANES; l++) if (losses[l] != 0) fail($sformatf("port move: LOCK_LOSSES[%0d] %0d", l, losses[l]));

      // Allow bad markers only on moved lanes, one for each marker of the old stream still on its way
      for (int l = 0; l < LANES; l++) begin
        $display("[%0.3f ns] port move: lane %0d BAD_MARKERS %0d, old-stream markers %0d", $realtime, l, bad[l], old_marker_allowance[l]);
        if (bad[l] > old_marker_allowance[l]) begin
          fail($sformatf("port move: BAD_MARKERS[%0d] %0d, but its moved contexts can take only %0d markers of the old streams", l, bad[l], old_marker_allowance[l]));
        end
      end
    end
    check_status("port move");
  endtask

  // Pulse aresetn while an access is outstanding
  task automatic aresetn_during(bit write_access, logic [15:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    int responses;
    responses = write_access ? write_responses : read_responses;
    if (write_access) axi_issue_write(address, data, 4'hF);
    else axi_issue_read(address);
    if ((write_access ? write_responses : read_responses) != responses) fail("the access answered before aresetn could interrupt it");
    #(0.2);
    drive_axi_reset(1'b0);
    withdraw_write();
    withdraw_read();
    repeat (10) @(negedge aclk);
    drive_axi_reset(1'b1);
  endtask

  // Pulse lane_rst_n while an access is outstanding
  task automatic lane_reset_during(bit write_access, logic [15:0] address);
    /*verilator no_inline_task*/
    int         responses;
    logic [1:0] response;
    logic [31:0] data;
    responses = write_access ? write_responses : read_responses;
    judge = 1'b0;
    if (write_access) axi_issue_write(address, 32'h5A5A_0001, 4'hF);
    else axi_issue_read(address);
    #(0.2);
    if ((write_access ? write_responses : read_responses) != responses) fail("the access answered before lane_rst_n could interrupt it");
    drive_lane_reset(1'b0);
    if (write_access) axi_wait_write(responses, response);
    else axi_wait_read(responses, response, data);
    if (response != RESP_SLVERR) fail($sformatf("access accepted before lane_rst_n returned %0d, expected SLVERR", response));
    wait_cycles(40);
    #(period_ns * 0.45);
    drive_lane_reset(1'b1);
    lane_domain_cleared();
  endtask

  // Resets alone in mid-traffic
  task automatic run_resets();
    /*verilator no_inline_task*/
    longint     delays [8] = '{13, 402, 91, 1002, 530, 3, 122, 700};
    logic [1:0] response;
    logic [31:0] data;
    int         accesses;
    int         drops;
    int         bad [8];
    int         losses [8];
    int         grid;
    int         key;
    longint     period;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l + 3) % 4;
    end
    start_run();
    write_spacing(0, 163);
    write_spacing(4, 211);
    write_map(32'h01, 4'hF);
    wait_moves_done();
    configure_port(0, 4, 163);
    configure_port(4, 4, 211);
    wait_all_valid(acquire_cycles(211));
    check_port_registers(0, grid);
    check_port_registers(4, grid);

    // Make one bad marker on lane 2
    key = port_key(0, 4);
    period = floor_div(source_index(), 163) + 2;
    add_corruption(key, 9, period * 163, period * 163 + 4);
    wait_pin_index(period * 163 + 300);
    read_expect(ADDR_BAD_MARKERS + 16'd8, 32'd1, "BAD_MARKERS[2] after one missed marker");
    write_expect(ADDR_SCRATCH, 32'h1234_5678, 4'hF, RESP_OKAY, "SCRATCH");

    // aresetn after an odd number of accesses since the last reset
    accesses = write_responses + read_responses;
    if (accesses % 2 == 0) read_expect(ADDR_ID, ID_VALUE, "ID");
    $display("[%0.3f ns] aresetn during a write after %0d accesses", $realtime, write_responses + read_responses);
    aresetn_during(1'b1, ADDR_SCRATCH, 32'hCAFE_0001);
    accesses = write_responses + read_responses;
    axi_read(ADDR_MAP, response, data);
    if (response != RESP_OKAY || data != 32'h01) fail($sformatf("first read after aresetn: response %0d MAP %h", response, data));
    check_accept_after(1'b0, read_accept_sample, "first read after aresetn");
    read_value(ADDR_SCRATCH, data);
    if (data != 32'h1234_5678 && data != 32'hCAFE_0001) fail($sformatf("SCRATCH %h after a discarded write", data));
    read_expect(ADDR_SPACING, 32'd163, "SPACING[0] after aresetn");
    read_expect(ADDR_SPACING + 16'd16, 32'd211, "SPACING[4] after aresetn");
    read_expect(ADDR_BAD_MARKERS + 16'd8, 32'd1, "BAD_MARKERS[2] after aresetn");

    // aresetn after an even number of accesses since the last reset
    if ((write_responses + read_responses - accesses) % 2 == 1) read_expect(ADDR_ID, ID_VALUE, "ID");
    $display("[%0.3f ns] aresetn during a read after %0d accesses", $realtime, write_responses + read_responses - accesses);
    aresetn_during(1'b0, ADDR_MAP, 32'd0);
    write_expect(ADDR_SCRATCH, 32'h0BAD_F00D, 4'hF, RESP_OKAY, "SCRATCH, first write after aresetn");
    check_accept_after(1'b0, write_accept_sample, "first write after aresetn");
    read_expect(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH");
    read_expect(ADDR_MAP, 32'h01, "MAP after aresetn");
    read_expect(ADDR_BAD_MARKERS + 16'd8, 32'd1, "BAD_MARKERS[2] after aresetn");
    check_status("after aresetn");

    // lane_rst_n with a write outstanding, then a write in the first aclk cycle after it
    $display("[%0.3f ns] lane_rst_n during a write", $realtime);
    lane_reset_during(1'b1, ADDR_SCRATCH);
    write_expect(ADDR_SPACING, 32'd163, 4'hF, RESP_OKAY, "SPACING[0], first write after lane_rst_n");
    check_accept_after(1'b1, write_accept_sample, "first write after lane_rst_n");
    model_spacing[0] = 163;
    wait_cycles(12);
    judge = 1'b1;
    expect_numbers_kept(0, 4'hF, "LANE_NUMBER[0] after lane_rst_n");
    expect_numbers_kept(7, 4'hF, "LANE_NUMBER[7] after lane_rst_n");
    read_expect(ADDR_MAP, 32'd0, "MAP after lane_rst_n");
    read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after lane_rst_n");
    read_expect(ADDR_SPACING + 16'd16, RESET_SPACING, "SPACING[4] after lane_rst_n");
    // Lanes 4 to 7 carry another spacing than the reset map's port, so they count bad markers again at once
    read_counters(drops, bad, losses);
    for (int l = 0; l < 4; l++) if (bad[l] != 0 || losses[l] != 0) fail($sformatf("lane %0d counters not cleared by lane_rst_n", l));
    write_spacing(4, 211);
    write_map(32'h01, 4'hF);
    wait_all_valid(acquire_cycles(211));
    check_port_registers(0, grid);

    // lane_rst_n with a read outstanding, and a read held through the reset
    $display("[%0.3f ns] lane_rst_n during a read", $realtime);
    begin
      int responses;
      int accepted;
      responses = read_responses;
      judge = 1'b0;
      axi_issue_read(ADDR_ID);
      #(0.2);
      if (read_responses != responses) fail("the read answered before lane_rst_n could interrupt it");
      drive_lane_reset(1'b0);
      axi_wait_read(responses, response, data);
      if (response != RESP_SLVERR || data != 0) fail($sformatf("read accepted before lane_rst_n returned %0d with data %h, expected SLVERR and 0", response, data));
      repeat (10) @(negedge aclk);
      responses = read_responses;
      accepted = read_accepts;
      fork
        axi_issue_read(ADDR_ID);
      join_none
      wait_cycles(50);
      if (read_accepts != accepted) fail("read accepted while lane_rst_n is low");
      #(period_ns * 0.45);
      drive_lane_reset(1'b1);
      lane_domain_cleared();
      axi_wait_read(responses, response, data);
      if (response != RESP_OKAY || data != ID_VALUE) fail($sformatf("read held through lane_rst_n: response %0d data %h", response, data));
      check_accept_after(1'b1, read_accept_sample, "read held through lane_rst_n");
    end

    // Raise a write as lane_rst_n falls, at a falling aclk edge. A write accepted one aclk cycle or more after the fall
    // is held through the reset, performed after it and answered OKAY. One accepted at the first rising edge may end
    // either way.
    $display("[%0.3f ns] write raised as lane_rst_n falls", $realtime);
    begin
      int          responses;
      int          fall_sample;
      int          taken_after;
      real         released;
      logic [31:0] data;
      wait_cycles(12);
      @(negedge aclk);
      drive_lane_reset(1'b0);
      fall_sample = axi_samples;
      responses = write_responses;
      fork
        axi_offer_write(ADDR_SCRATCH, 32'h4E1D_0001, 4'hF);
      join_none
      wait_cycles(40);
      #(period_ns * 0.45);
      drive_lane_reset(1'b1);
      lane_domain_cleared();
      released = $realtime;
      axi_wait_write(responses, response);
      taken_after = write_accept_sample - fall_sample;
      $display("[%0.3f ns] write raised as lane_rst_n fell: accepted at rising aclk edge %0d after the fall, answered %0d",
               $realtime, taken_after, response);
      read_value(ADDR_SCRATCH, data);
      if (taken_after >= 2) begin
        if (response != RESP_OKAY || last_response_time < released) fail($sformatf("write held through lane_rst_n answered %0d before the release", response));
        if (data != 32'h4E1D_0001) fail($sformatf("SCRATCH %h after a write held through lane_rst_n", data));
      end
      else if (data != 32'h4E1D_0001 && data != 32'd0) begin
        fail($sformatf("SCRATCH %h after a write accepted as lane_rst_n fell", data));
      end
    end
    wait_cycles(12);
    judge = 1'b1;
    write_spacing(0, 163);
    write_spacing(4, 211);
    write_map(32'h01, 4'hF);
    wait_all_valid(acquire_cycles(211));
    check_port_registers(0, grid);
    check_port_registers(4, grid);
    wait_cycles(200);
    expect_clean_counters("after lane_rst_n");

    // Pulse aresetn inside a lane reset, with a read raised in the first aclk cycle after aresetn rises
    $display("[%0.3f ns] aresetn inside lane_rst_n", $realtime);
    begin
      int responses;
      int accepted;
      judge = 1'b0;
      drive_lane_reset(1'b0);
      wait_cycles(20);
      @(negedge aclk);
      drive_axi_reset(1'b0);
      repeat (8) @(negedge aclk);
      drive_axi_reset(1'b1);
      responses = read_responses;
      accepted = read_accepts;
      fork
        axi_issue_read(ADDR_ID);
      join_none
      wait_cycles(60);
      if (read_accepts != accepted) fail("read accepted while lane_rst_n is low");
      #(period_ns * 0.45);
      drive_lane_reset(1'b1);
      lane_domain_cleared();
      axi_wait_read(responses, response, data);
      if (response != RESP_OKAY || data != ID_VALUE) fail($sformatf("first read after overlapping resets: response %0d data %h", response, data));
      check_accept_after(1'b1, read_accept_sample, "first read after overlapping resets");
    end

    // Pulse lane_rst_n inside aresetn, with a write in the first aclk cycle after aresetn rises
    $display("[%0.3f ns] lane_rst_n inside aresetn", $realtime);
    @(negedge aclk);
    drive_axi_reset(1'b0);
    wait_cycles(10);
    drive_lane_reset(1'b0);
    wait_cycles(20);
    #(period_ns * 0.45);
    drive_lane_reset(1'b1);
    lane_domain_cleared();
    wait_cycles(30);
    @(negedge aclk);
    drive_axi_reset(1'b1);
    write_expect(ADDR_SCRATCH, 32'h600D_CAFE, 4'hF, RESP_OKAY, "SCRATCH, first write after overlapping resets");
    check_accept_after(1'b0, write_accept_sample, "first write after overlapping resets");
    read_expect(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH");
    read_expect(ADDR_MAP, 32'd0, "MAP after lane_rst_n");
    wait_cycles(12);
    judge = 1'b1;
    wait_cycles(100);

    // Pulse each reset for one to two aclk cycles at several aclk phases, and raise a write as it rises
    $display("[%0.3f ns] short aresetn pulses", $realtime);
    short_reset_pulses(1'b0, 32'hA5E7_0000);
    $display("[%0.3f ns] short lane_rst_n pulses", $realtime);
    judge = 1'b0;
    short_reset_pulses(1'b1, 32'h1A7E_0000);
    $display("[%0.3f ns] lane_rst_n pulses between two aclk edges", $realtime);
    lane_reset_glitches(32'h61E7_0000);
    wait_cycles(12);
    judge = 1'b1;
    wait_cycles(100);
  endtask

  // Check the aclk cycles from a reset pin's rise to an accept, and keep the range seen for each pin
  int accept_delay_least [2] = '{1000, 1000};
  int accept_delay_most [2] = '{0, 0};

  function automatic void check_accept_after(bit lane_pin, int accept_sample, string what);
    int pin;
    int delay;
    int limit;
    pin = lane_pin ? 0 : 1;
    delay = accept_sample - (lane_pin ? lane_release_sample : axi_release_sample);
    limit = lane_pin ? LANE_RESET_ACCEPT_CYCLES : AXI_RESET_ACCEPT_CYCLES;
    if (delay < accept_delay_least[pin]) accept_delay_least[pin] = delay;
    if (delay > accept_delay_most[pin]) accept_delay_most[pin] = delay;
    if (delay > limit) fail($sformatf("%s accepted %0d aclk cycles after the reset pin rose, at most %0d allowed", what, delay, limit));
  endfunction

  function automatic void report_accept_delays();
    if (accept_delay_most[0] > 0) $display("accepts after lane_rst_n rose: %0d to %0d aclk cycles", accept_delay_least[0], accept_delay_most[0]);
    if (accept_delay_most[1] > 0) $display("accepts after aresetn rose: %0d to %0d aclk cycles", accept_delay_least[1], accept_delay_most[1]);
  endfunction

  // Pulse one reset pin for one to two aclk cycles at several aclk phases, and expect a write raised as it rises to be
  // served. Every pulse spans a rising aclk edge, as AXI requires of aresetn.
  task automatic short_reset_pulses(bit lane_pin, logic [31:0] tag);
    /*verilator no_inline_task*/
    int          responses;
    logic [1:0]  response;
    logic [31:0] value;
    for (int p = 0; p < 30; p++) begin
      value = tag + 32'(p);
      @(posedge aclk);
      #(ACLK_PERIOD_NS * (p % 5) / 5.0 + 0.05);
      if (lane_pin) drive_lane_reset(1'b0);
      else drive_axi_reset(1'b0);
      #(ACLK_PERIOD_NS * (1.0 + 0.2 * (p / 5)));
      if (lane_pin) begin
        drive_lane_reset(1'b1);
        lane_domain_cleared();
      end
      else begin
        drive_axi_reset(1'b1);
      end
      responses = write_responses;
      axi_offer_write(ADDR_SCRATCH, value, 4'hF);
      if (lane_pin) check_accept_after(1'b1, write_accept_sample, "write raised as lane_rst_n rose");
      axi_wait_write(responses, response);
      if (response != RESP_OKAY) fail($sformatf("write raised as %s rose returned %0d", lane_pin ? "lane_rst_n" : "aresetn", response));
      read_expect(ADDR_SCRATCH, value, lane_pin ? "SCRATCH written as lane_rst_n rose" : "SCRATCH written as aresetn rose");
    end
  endtask

  // Pulse lane_rst_n for 0.15 ns, clear of the rising aclk edges, in both halves of fec_ck_half, and raise a write after
  // the next rising aclk edge. The pulse must give every domain one reset episode, and the slave must serve the write.
  task automatic lane_reset_glitches(logic [31:0] tag);
    /*verilator no_inline_task*/
    int          responses;
    logic [1:0]  response;
    logic [31:0] value;
    real         delay;
    for (int p = 0; p < 8; p++) begin
      value = tag + 32'(p);
      delay = 0.2 + 0.25 * (p % 2) + 0.9 * ((p / 2) % 2);
      @(posedge fec_ck_half);
      #(delay);
      drive_lane_reset(1'b0);
      #(0.15);
      drive_lane_reset(1'b1);
      lane_domain_cleared();
      @(posedge aclk);
      @(negedge aclk);
      responses = write_responses;
      axi_offer_write(ADDR_SCRATCH, value, 4'hF);
      check_accept_after(1'b1, write_accept_sample, "write raised after a short lane_rst_n pulse");
      axi_wait_write(responses, response);
      if (response != RESP_OKAY) fail($sformatf("write raised after a lane_rst_n pulse %0.2f ns after fec_ck_half rose returned %0d", delay, response));
      read_expect(ADDR_SCRATCH, value, "SCRATCH written after a short lane_rst_n pulse");
    end
  endtask

  // Glitch sweep settings
  localparam real GLITCH_WIDTH_NS = 0.15;
  localparam real GLITCH_STEP_NS = 0.05;
  localparam int  GLITCH_ACCESS_LIMIT = 100;

  // Offer one access and give up after GLITCH_ACCESS_LIMIT aclk cycles, both for the accept and for the response.
  // A slave that never takes the access is then reported by its case, and the valids stay up until the next reset.
  task automatic bounded_access(bit write_access, logic [15:0] address, logic [31:0] value, output int taken_after,
                                output bit answered, output logic [1:0] response, output logic [31:0] data);
    /*verilator no_inline_task*/
    int accepts;
    int responses;
    int waited;
    accepts = write_access ? write_accepts : read_accepts;
    responses = write_access ? write_responses : read_responses;
    taken_after = -1;
    answered = 1'b0;
    response = '0;
    data = '0;

    // Raise the valids
    @(negedge aclk);
    if (write_access) begin
      offer_write(address, value, 4'hF);
    end
    else begin
      offer_read(address);
    end

    // Wait for the accept
    waited = 0;
    while ((write_access ? write_accepts : read_accepts) == accepts && waited < GLITCH_ACCESS_LIMIT) begin
      @(axi_sampled);
      waited++;
    end

    // Drop the valids and wait for the response
    if ((write_access ? write_accepts : read_accepts) != accepts) begin
      taken_after = waited;
      @(negedge aclk);
      withdraw_write();
      withdraw_read();
      waited = 0;
      while ((write_access ? write_responses : read_responses) == responses && waited < GLITCH_ACCESS_LIMIT) begin
        @(axi_sampled);
        waited++;
      end
      answered = (write_access ? write_responses : read_responses) != responses;
      response = write_access ? last_bresp : last_rresp;
      data = last_rdata;
    end
  endtask

  // Sweep a short lane_rst_n pulse over one aclk cycle at both ck_half phases, with a full reset before every case,
  // and expect a write to SCRATCH raised after the pulse to be taken within the interface's bound, answered OKAY and
  // read back
  task automatic run_reset_glitch();
    /*verilator no_inline_task*/
    real         half_delay [2];
    real         separation;
    real         delay;
    real         offset;
    real         aclk_edge;
    string       half_level;
    logic [31:0] value;
    int          taken_after;
    bit          answered;
    logic [1:0]  response;
    logic [31:0] data;
    int          errors_before;
    int          cases [2];
    int          failed_cases [2];
    string       failed_offsets [2];
    string       outcome;

    // Count in arrays. Verilator 5.046 replaces a scalar that is counted inside a timed inner loop by its value before
    // the loops when it is read after them, which printed 0 of 0 cases here.
    for (int phase = 0; phase < 2; phase++) begin
      cases[phase] = 0;
      failed_cases[phase] = 0;
      failed_offsets[phase] = "";
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int step = 0; step * GLITCH_STEP_NS < ACLK_PERIOD_NS; step++) begin
        offset = step * GLITCH_STEP_NS;
        value = {16'h5EED, 8'(phase), 8'(step)};
        errors_before = errors;

        // Reset both pins. Starting one ck_lane cycle later moves the release, and with it the ck_half phase.
        judge = 1'b0;
        @(posedge aclk);
        if (phase == 1) @(posedge ck_lane);
        start_run();
        judge = 1'b0;

        // Measure where ck_half rises in the aclk cycle
        @(posedge aclk);
        aclk_edge = $realtime;
        @(posedge fec_ck_half);
        delay = $realtime - aclk_edge;
        if (step == 0) half_delay[phase] = delay;
        else if (delay > half_delay[phase] + 0.01 || delay < half_delay[phase] - 0.01) begin
          fail($sformatf("stimulus: ck_half rose %0.3f ns after aclk, earlier cases of this phase %0.3f ns", delay, half_delay[phase]));
        end

        // Pulse lane_rst_n at the offset after a rising aclk edge. At 0.00 ns the pulse falls in the time step of the
        // edge itself, so that case follows the simulator's event order.
        @(posedge aclk);
        #(offset);
        if (fec_ck_half) half_level = "high";
        else half_level = "low";
        drive_lane_reset(1'b0);
        #(GLITCH_WIDTH_NS);
        drive_lane_reset(1'b1);
        lane_domain_cleared();

        // Write SCRATCH at once and read it back
        bounded_access(1'b1, ADDR_SCRATCH, value, taken_after, answered, response, data);
        if (taken_after >= 0) check_accept_after(1'b1, write_accept_sample, "write after a short lane_rst_n pulse");
        if (taken_after < 0) begin
          outcome = $sformatf("write not taken within %0d aclk cycles", GLITCH_ACCESS_LIMIT);
        end
        else if (!answered) begin
          outcome = $sformatf("write taken after %0d aclk cycles, no response within %0d", taken_after, GLITCH_ACCESS_LIMIT);
        end
        else if (response != RESP_OKAY) begin
          outcome = $sformatf("write answered %0d", response);
        end
        else begin
          outcome = $sformatf("write taken after %0d aclk cycles, OKAY", taken_after);
          bounded_access(1'b0, ADDR_SCRATCH, 32'd0, taken_after, answered, response, data);
          if (taken_after < 0) outcome = {outcome, $sformatf(", read not taken within %0d aclk cycles", GLITCH_ACCESS_LIMIT)};
          else if (!answered) outcome = {outcome, $sformatf(", read without response within %0d aclk cycles", GLITCH_ACCESS_LIMIT)};
          else if (response != RESP_OKAY) outcome = {outcome, $sformatf(", read answered %0d", response)};
          else if (data != value) outcome = {outcome, $sformatf(", SCRATCH reads %h, expected %h", data, value)};
          else outcome = "";
        end
        if (outcome != "") begin
          fail($sformatf("lane_rst_n pulse %0.2f ns after aclk, ck_half %0.3f ns after aclk: %s", offset, half_delay[phase], outcome));
        end

        // Report the case
        cases[phase]++;
        if (errors != errors_before) begin
          failed_cases[phase]++;
          failed_offsets[phase] = {failed_offsets[phase], $sformatf(" %0.2f", offset)};
        end
        $display("[%0.3f ns] reset_glitch: ck_half %0.3f ns after aclk, pulse %0.2f ns after aclk in the %s half of ck_half: %s",
                 $realtime, half_delay[phase], offset, half_level, errors != errors_before ? "FAIL" : "pass");
      end
    end

    // Check that the two phases differ by one ck_lane cycle
    separation = half_delay[1] - half_delay[0];
    if (separation < 0.0) separation = -separation;
    if (separation > period_ns + 0.01 || separation < period_ns - 0.01) begin
      fail($sformatf("stimulus: ck_half phases %0.3f and %0.3f ns after aclk are not one ck_lane cycle apart", half_delay[0], half_delay[1]));
    end

    // Summarize the failing cases
    $display("reset_glitch: %0d of %0d cases failed", failed_cases[0] + failed_cases[1], cases[0] + cases[1]);
    for (int phase = 0; phase < 2; phase++) begin
      if (failed_offsets[phase] != "") begin
        $display("reset_glitch: ck_half %0.3f ns after aclk, failing pulse offsets after aclk (ns):%s", half_delay[phase], failed_offsets[phase]);
      end
    end
  endtask

  // Skew up to 100 ns aligns, beyond 118.6 ns faults
  task automatic run_skew();
    /*verilator no_inline_task*/
    longint delays [8] = '{0, 3000, 10620, 5000, 7770, 1230, 9990, 4440};
    int     grid;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l * 5 + 2) % 4;
    end
    configure_port(0, 8, 701);
    start_run();
    write_spacing(0, 701);
    write_map(32'h0, 4'hF);
    wait_all_valid(acquire_cycles(701));
    check_port_registers(0, grid);
    wait_cycles(600);
    expect_clean_counters("skew 99.95 ns");

    // Double SPACING[0] between two markers and restore it two markers later, with the transmitter unchanged. A context
    // expects its next marker one old spacing after its last, and each later one the spacing in force when it handled
    // the marker before, so every context counts the marker between as its only bad marker and the port stays up. That
    // marker stands off the receiver's marker grid, so fec_marker stays low on it.
    $display("[%0.3f ns] SPACING[0] doubled for two marker periods", $realtime);
    begin
      int     drops;
      int     bad [8];
      int     losses [8];
      int     drops_after;
      int     bad_after [8];
      int     losses_after [8];
      longint period;
      longint change_index;
      longint release_cycle;
      read_counters(drops, bad, losses);
      period = floor_div(source_index(), 701) + 1;
      wait_until_cycle(markers_end(8'hFF, period * 701) + SPACING_OLD_CYCLES + 1);
      write_spacing(0, 2 * 701);
      add_grid_gap(port_key(0, 8), (period + 2) * 701);
      if (lane_cycle + SPACING_NEW_CYCLES > markers_begin(8'hFF, (period + 1) * 701)) fail("stimulus: SPACING[0] doubled too late");
      wait_until_cycle(markers_end(8'hFF, (period + 2) * 701) + SPACING_OLD_CYCLES + 1);
      write_spacing(0, 701);
      if (lane_cycle + SPACING_NEW_CYCLES > markers_begin(8'hFF, (period + 3) * 701)) fail("stimulus: SPACING[0] restored too late");
      wait_until_cycle(markers_end(8'hFF, (period + 5) * 701) + 100);
      read_counters(drops_after, bad_after, losses_after);
      if (drops_after != drops) fail($sformatf("SPACING doubled: CANDIDATE_DROPS rose by %0d", drops_after - drops));
      for (int l = 0; l < LANES; l++) begin
        if (bad_after[l] - bad[l] != 4 || losses_after[l] != losses[l]) begin
          fail($sformatf("SPACING doubled for two periods: lane %0d counted %0d bad markers and %0d lock losses, expected 4 and 0",
                         l, bad_after[l] - bad[l], losses_after[l] - losses[l]));
        end
      end
      read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after SPACING was doubled for two periods");

      // Change the spacing to 750 together with the transmitter, whose markers stand 750 apart from the one after the
      // write on. The write falls between two markers as above, so no context counts a bad marker and the port keeps
      // delivering. Lane 5 then drops its signal, and the port aligns again from the marker times of lane 5, taken at
      // the new spacing, and of the other lanes, which must follow every marker in lock.
      $display("[%0.3f ns] spacing changed to 750 with the transmitter", $realtime);
      read_counters(drops, bad, losses);
      period = floor_div(source_index(), 701) + 1;
      change_index = (period + 1) * 701;
      add_spacing_change(port_key(0, 8), change_index, 750);
      wait_until_cycle(markers_end(8'hFF, period * 701) + SPACING_OLD_CYCLES + 1);
      write_spacing(0, 750);
      if (lane_cycle + SPACING_NEW_CYCLES > markers_begin(8'hFF, change_index)) fail("stimulus: SPACING[0] changed too late");
      wait_until_cycle(markers_end(8'hFF, change_index + 3 * 750) + 100);
      read_counters(drops_after, bad_after, losses_after);
      for (int l = 0; l < LANES; l++) begin
        if (bad_after[l] != bad[l] || losses_after[l] != losses[l] || drops_after != drops) begin
          fail($sformatf("spacing changed with the transmitter: lane %0d counted %0d bad markers, %0d lock losses and %0d drops",
                         l, bad_after[l] - bad[l], losses_after[l] - losses[l], drops_after - drops));
        end
      end
      $display("[%0.3f ns] lane 5 drops its signal at spacing 750", $realtime);
      drop_allowed[0] = 1'b1;
      tx_signal[5] = 1'b0;
      wait_cycles(24);
      tx_signal[5] = 1'b1;
      watch_bounds(8'h01, lane_cycle + 2, 750, 0);
      wait_port_valid(0, acquire_cycles(750));
      check_port_registers(0, grid);

      // Change back to 701 in the same way, with lane 5 in verify. The lane drops its signal after one marker and takes
      // the next in hunt. The write falls between that marker and the next, which the lane must still expect one old
      // spacing later, and the marker after that, 701 later, locks it with no bad marker.
      $display("[%0.3f ns] spacing changed back to 701 with the transmitter, lane 5 in verify", $realtime);
      period = floor_div(source_index() - change_index, 750) + 2;
      wait_until_cycle(markers_end(8'h20, change_index + (period - 1) * 750) + 8);
      drop_allowed[0] = 1'b1;
      tx_signal[5] = 1'b0;
      wait_cycles(24);
      tx_signal[5] = 1'b1;
      release_cycle = lane_cycle + 2;
      if (release_cycle + 8 > markers_begin(8'h20, change_index + period * 750)) fail("stimulus: lane 5 released too late");
      add_spacing_change(port_key(0, 8), change_index + (period + 1) * 750, 701);
      wait_until_cycle(markers_end(8'hFF, change_index + period * 750) + SPACING_OLD_CYCLES + 1);
      change_index = change_index + (period + 1) * 750;
      write_spacing(0, 701);
      if (lane_cycle + SPACING_NEW_CYCLES > markers_begin(8'hFF, change_index)) fail("stimulus: SPACING[0] changed back too late");
      watch_bounds(8'h01, release_cycle, 750, 0);
      expect_locked_by(8'hFF, release_cycle + lock_bound(750, 0), "LOCKED after lane 5 verified across the write");
      wait_port_valid(0, acquire_cycles(701));
      check_port_registers(0, grid);
      wait_until_cycle(markers_end(8'hFF, change_index + 3 * 701) + 100);
      read_counters(drops, bad, losses);
      for (int l = 0; l < LANES; l++) begin
        if (bad[l] != bad_after[l] || losses[l] != losses_after[l] || drops != drops_after) begin
          fail($sformatf("spacing changed back with the transmitter: lane %0d counted %0d bad markers, %0d lock losses and %0d drops",
                         l, bad[l] - bad_after[l], losses[l] - losses_after[l], drops - drops_after));
        end
      end
      read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after the spacing changes");
    end

    // Move lane 2 to 123 ns
    $display("[%0.3f ns] lane 2 skew to 123 ns", $realtime);
    drop_allowed[0] = 1'b1;
    tx_signal[2] = 1'b0;
    wait_cycles(24);
    if (seen_valid[0]) fail("port still valid 24 cycles after pma_signal_ok fell");
    valid_forbidden[0] = 1'b1;
    tx_delay[2] = 13070;
    tx_change_cycle = lane_cycle;
    wait_cycles(20);
    tx_signal[2] = 1'b1;
    wait_port_fault(0, acquire_cycles(701));
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED with link_fault");
    for (int c = 0; c < 600; c++) begin
      @(posedge ck_lane);
      if (!seen_link_fault[0]) begin
        fail("link_fault fell while every context stays locked");
        break;
      end
    end
    check_status("skew 123 ns");

    // Fault clears once a context leaves lock
    tx_signal[2] = 1'b0;
    wait_cycles(40);
    if (seen_link_fault[0]) fail("link_fault still high 40 cycles after contexts of the port left lock");
    tx_signal[2] = 1'b1;
    wait_cycles(20);
  endtask

  // Every bit offset, every marker position, marker errors, signal loss and duplicate lane numbers
  task automatic run_robustness();
    /*verilator no_inline_task*/
    longint steps [8] = '{12, 150, 47, 88, 5, 130, 66, 101};
    int     rotations [8] = '{3, 2, 1, 0, 0, 1, 2, 3};
    int     spacing;
    int     key;
    int     grid;
    longint period;
    int     drops;
    int     bad [8];
    int     losses [8];
    int     last;
    bit [9:0] positions [8];
    spacing = 163;
    key = port_key(0, 8);
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = 10 * steps[l] + l;
      tx_rotation[l] = rotations[l];
    end
    configure_port(0, 8, spacing);
    start_run();
    write_spacing(0, spacing);
    wait_all_valid(acquire_cycles(spacing));
    check_port_registers(0, grid);

    // Markers at every symbol position of a cycle
    period = floor_div(source_index(), spacing) + 1;
    for (int l = 0; l < LANES; l++) begin
      positions[l] = '0;
      for (longint m = period; m < period + 5; m++) begin
        for (int f = 0; f < 4; f++) begin
          positions[l][floor_mod(physical_symbol(m * spacing, f, tx_rotation[l], 0) + floor_div(tx_delay[l], 10), 10)] = 1'b1;
        end
      end
      if (positions[l] != '1) fail($sformatf("stimulus: lane %0d markers cover positions %b only", l, positions[l]));
    end
    wait_pin_index((period + 5) * spacing + 300);
    expect_clean_counters("all offsets and marker positions");

    // Send an extra marker on the context that engine 0 serves last, so it sees that context twice in a row
    $display("[%0.3f ns] extra markers behind the last FEC lane of lane 0", $realtime);
    last = int'(floor_mod(3 + tx_rotation[0], 4));
    period = floor_div(source_index(), spacing) + 2;
    add_marker_run(key, last, last, period * spacing + 10, period * spacing + 14);
    add_marker_run(key, last, last, (period + 2) * spacing + 10, (period + 2) * spacing + 14);
    wait_pin_index((period + 7) * spacing + 300);
    read_counters(drops, bad, losses);
    if (drops + bad[0] != 2 || losses[0] != 0) fail($sformatf("two extra markers gave %0d drops, BAD_MARKERS[0] %0d, LOCK_LOSSES[0] %0d", drops, bad[0], losses[0]));
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after extra markers");
    write_expect(ADDR_BAD_MARKERS, 32'd0, 4'hF, RESP_OKAY, "BAD_MARKERS[0] clear");
    write_expect(ADDR_CANDIDATE_DROPS, 32'd0, 4'hF, RESP_OKAY, "CANDIDATE_DROPS clear");
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after counter clears");

    // Keep one context of lane 6 locked while the other three miss their markers: the lane must not step its offset
    $display("[%0.3f ns] lane 6 keeps only the context in slot 0", $realtime);
    begin
      logic [31:0] numbers;
      logic [31:0] locked;
      int          kept;
      read_value(ADDR_LANE_NUMBER + 16'd24, numbers);
      kept = int'(numbers[4:0]);
      period = floor_div(source_index(), spacing) + 2;
      for (int n = 24; n < 28; n++) begin
        if (n != kept) add_corruption(key, n, period * spacing, (period + 9) * spacing + 4);
      end
      drop_allowed[0] = 1'b1;
      wait_pin_index((period + 7) * spacing + 300);
      read_value(ADDR_LOCKED, locked);
      if (locked[27:24] != 4'b0001) fail($sformatf("LOCKED %h while only slot 0 of lane 6 receives markers", locked));
      wait_pin_index((period + 10) * spacing + 300);
      read_counters(drops, bad, losses);
      if (bad[6] != 12 || losses[6] != 3) fail($sformatf("three contexts of lane 6 without markers: BAD_MARKERS[6] %0d LOCK_LOSSES[6] %0d", bad[6], losses[6]));
      wait_port_valid(0, 8 * spacing + 1500);
      read_counters(drops, bad, losses);
      if (bad[6] != 12 || losses[6] != 3 || drops != 0) fail($sformatf("after relock of lane 6: BAD_MARKERS[6] %0d LOCK_LOSSES[6] %0d drops %0d", bad[6], losses[6], drops));
      write_expect(ADDR_BAD_MARKERS + 16'd24, 32'd0, 4'hF, RESP_OKAY, "BAD_MARKERS[6] clear");
      write_expect(ADDR_LOCK_LOSSES + 16'd24, 32'd0, 4'hF, RESP_OKAY, "LOCK_LOSSES[6] clear");
    end

    // Three missed markers in a row keep lock
    $display("[%0.3f ns] three missed markers on FEC lane 9", $realtime);
    period = floor_div(source_index(), spacing) + 2;
    add_corruption(key, 9, period * spacing, (period + 2) * spacing + 4);
    wait_pin_index((period + 3) * spacing + 300);
    read_counters(drops, bad, losses);
    if (bad[2] != 3 || losses[2] != 0) fail($sformatf("after three missed markers: BAD_MARKERS[2] %0d LOCK_LOSSES[2] %0d", bad[2], losses[2]));
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after three missed markers");
    write_expect(ADDR_BAD_MARKERS + 16'd8, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "BAD_MARKERS[2] clear");
    read_expect(ADDR_BAD_MARKERS + 16'd8, 32'd0, "BAD_MARKERS[2] after clear");

    // Four in a row lose lock
    $display("[%0.3f ns] four missed markers on FEC lane 9", $realtime);
    period = floor_div(source_index(), spacing) + 2;
    add_corruption(key, 9, period * spacing, (period + 3) * spacing + 4);
    drop_allowed[0] = 1'b1;

    // Expect the context of FEC lane 9 to keep its number out of lock, before it can lock again two markers later
    begin
      logic [3:0] slot;
      for (int s = 0; s < 4; s++) slot[s] = (locked_numbers[2][5*s +: 5] == 5'd9);
      wait_until_cycle(markers_end(8'h04, (period + 4) * spacing) + 40);
      if (lane_cycle + 60 > markers_begin(8'h04, (period + 6) * spacing)) fail("stimulus: LANE_NUMBER[2] checked too late");
      expect_numbers_kept(2, slot, "LANE_NUMBER[2] after FEC lane 9 lost lock through missed markers");
    end
    wait_pin_index((period + 4) * spacing + 300);
    read_counters(drops, bad, losses);
    if (bad[2] != 4 || losses[2] != 1) fail($sformatf("after four missed markers: BAD_MARKERS[2] %0d LOCK_LOSSES[2] %0d", bad[2], losses[2]));
    if (port_falls[0] == 0) fail("port kept fec_valid after a context lost lock");
    wait_port_valid(0, acquire_cycles(spacing));
    read_counters(drops, bad, losses);
    if (bad[2] != 4 || losses[2] != 1) fail($sformatf("after relock: BAD_MARKERS[2] %0d LOCK_LOSSES[2] %0d", bad[2], losses[2]));

    // Signal loss and relock at a moved bit boundary, offsets 8 and 9
    $display("[%0.3f ns] pma_signal_ok low on lanes 0 and 1, bit boundary moved", $realtime);
    period = floor_div(source_index(), spacing) + 1;
    wait_pin_index(period * spacing + spacing / 2);
    drop_allowed[0] = 1'b1;
    tx_signal[0] = 1'b0;
    tx_signal[1] = 1'b0;
    wait_cycles(24);
    if (seen_valid[0]) fail("port still valid 24 cycles after pma_signal_ok fell");
    check_status("signal loss");
    tx_delay[0] = tx_delay[0] + 8;
    tx_delay[1] = tx_delay[1] + 8;
    tx_change_cycle = lane_cycle;
    tx_signal[0] = 1'b1;
    tx_signal[1] = 1'b1;
    watch_bounds(8'h01, lane_cycle + 2, spacing, 9);
    wait_port_valid(0, acquire_cycles(spacing));
    check_port_registers(0, grid);
    read_counters(drops, bad, losses);
    if (bad[2] != 4 || losses[2] != 1 || losses[0] != 0 || losses[1] != 0 || bad[0] != 0 || bad[1] != 0) begin
      fail($sformatf("after signal loss: BAD_MARKERS %0d %0d %0d LOCK_LOSSES %0d %0d %0d", bad[0], bad[1], bad[2], losses[0], losses[1], losses[2]));
    end

    // Duplicate lane numbers
    $display("[%0.3f ns] lane 3 repeats lanes 8 to 11", $realtime);
    drop_allowed[0] = 1'b1;
    tx_signal[3] = 1'b0;
    wait_cycles(24);
    valid_forbidden[0] = 1'b1;
    tx_group[3] = 2;
    tx_change_cycle = lane_cycle;
    tx_signal[3] = 1'b1;

    // Expect LANE_NUMBER[3] to keep lanes 12 to 15 while its contexts take markers of lanes 8 to 11 in hunt and verify
    begin
      longint first_period;
      first_period = floor_div(index_at_cycle(3, 0, lane_cycle + 4), spacing) + 1;
      wait_until_cycle(markers_end(8'h08, first_period * spacing) + 40);
      if (lane_cycle + 60 > markers_begin(8'h08, (first_period + 2) * spacing)) fail("stimulus: LANE_NUMBER[3] checked too late");
      expect_numbers_kept(3, 4'hF, "LANE_NUMBER[3] while lane 3 takes markers of lanes 8 to 11");
    end
    wait_port_fault(0, acquire_cycles(spacing));
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED with duplicate lane numbers");
    begin
      logic [31:0] numbers;
      logic [31:0] deskew;
      read_value(ADDR_LANE_NUMBER + 16'd12, numbers);
      read_value(ADDR_DESKEW + 16'd12, deskew);
      for (int s = 0; s < 4; s++) begin
        if (int'(numbers[5*s +: 5]) != 8 + int'(floor_mod(s - int'(deskew[7:6]), 4))) fail($sformatf("LANE_NUMBER[3] %h with duplicates", numbers));
      end
      locked_numbers[3] = numbers;
    end
    check_status("duplicate lane numbers");
    tx_signal[3] = 1'b0;
    wait_cycles(40);
    if (seen_link_fault[0]) fail("link_fault still high 40 cycles after a context of the port left lock");
    tx_group[3] = 3;
    tx_change_cycle = lane_cycle;
    valid_forbidden[0] = 1'b0;
    tx_signal[3] = 1'b1;
    watch_bounds(8'h01, lane_cycle + 2, spacing, 0);
    wait_port_valid(0, acquire_cycles(spacing));
    read_counters(drops, bad, losses);
    if (drops != 0 || bad[3] != 0 || losses[3] != 0) fail($sformatf("after duplicates: drops %0d BAD_MARKERS[3] %0d LOCK_LOSSES[3] %0d", drops, bad[3], losses[3]));

    // Let the slot 0 context of lane 6 alone miss two markers once the others are in hunt: it must find the third at the same offset
    $display("[%0.3f ns] lane 6 slot 0 alone in lock misses two markers", $realtime);
    begin
      logic [31:0] numbers;
      logic [31:0] locked;
      int          kept;
      read_value(ADDR_LANE_NUMBER + 16'd24, numbers);
      kept = int'(numbers[4:0]);
      write_expect(ADDR_BAD_MARKERS + 16'd24, 32'd0, 4'hF, RESP_OKAY, "BAD_MARKERS[6] clear");
      write_expect(ADDR_LOCK_LOSSES + 16'd24, 32'd0, 4'hF, RESP_OKAY, "LOCK_LOSSES[6] clear");
      period = floor_div(source_index(), spacing) + 2;
      for (int n = 24; n < 28; n++) begin
        if (n != kept) add_corruption(key, n, period * spacing, (period + 9) * spacing + 4);
      end
      add_corruption(key, kept, (period + 5) * spacing, (period + 6) * spacing + 4);
      drop_allowed[0] = 1'b1;
      wait_pin_index((period + 8) * spacing + 300);
      read_value(ADDR_LOCKED, locked);
      if (locked[27:24] != 4'b0001) fail($sformatf("LOCKED %h after slot 0 of lane 6 missed two markers alone", locked));
      read_counters(drops, bad, losses);
      if (bad[6] != 14 || losses[6] != 3) fail($sformatf("slot 0 of lane 6 missed two markers alone: BAD_MARKERS[6] %0d LOCK_LOSSES[6] %0d", bad[6], losses[6]));
      wait_port_valid(0, 8 * spacing + 1500);
    end

    // Move lane 6 by five bits behind a one-cycle signal drop. In either step direction the lane needs exactly five
    // offset steps, then three markers, so its lock falls in a window of the hunt timer. The drop comes 56 cycles
    // after a marker, so that no candidate of it can still reach a cleared context and start a verify.
    $display("[%0.3f ns] lane 6 moved by five bits", $realtime);
    begin
      logic [31:0] locked;
      longint      pulse_cycle;
      longint      earliest;
      longint      latest;
      longint      marker_cycles;
      marker_cycles = (2 * spacing + 4) / 5;
      period = floor_div(source_index(), spacing) + 1;
      pulse_cycle = marker_end_cycle(6, period * spacing) + 56;
      earliest = pulse_cycle - 4 + 5 * (4 * spacing + 640) / 10 + 2 * (marker_cycles - 1);
      latest = pulse_cycle + 10 + 5 * (4 * spacing + 680) / 10 + 3 * marker_cycles + 2 + 60;
      drop_allowed[0] = 1'b1;
      pulse_signal(8'h40, pulse_cycle);
      tx_delay[6] = tx_delay[6] + 5;
      tx_change_cycle = lane_cycle;

      // Expect no context of lane 6 locked in a read that ends before the earliest lock
      wait_until_cycle(earliest - 40);
      read_value(ADDR_LOCKED, locked);
      if (lane_cycle > earliest) fail("stimulus: LOCKED read before the earliest lock of lane 6 came too late");
      if (locked[27:24] != 4'b0000) fail($sformatf("LOCKED %h: lane 6 locked within %0d cycles of a five-bit move, five hunt steps need %0d",
                                                    locked, lane_cycle - pulse_cycle, earliest - pulse_cycle));

      // Expect all four locked in a read that starts after the latest lock
      wait_until_cycle(latest);
      read_value(ADDR_LOCKED, locked);
      if (locked[27:24] != 4'b1111) fail($sformatf("LOCKED %h: lane 6 not locked %0d cycles after a five-bit move, five hunt steps and three markers take at most %0d",
                                                    locked, lane_cycle - pulse_cycle, latest - pulse_cycle));
      wait_port_valid(0, acquire_cycles(spacing));
      check_port_registers(0, grid);
    end
  endtask

  // All 32 markers in one cycle, back-to-back candidates and queue overflow
  task automatic run_markers();
    /*verilator no_inline_task*/
    int     spacing;
    int     key;
    int     grid;
    longint period;
    longint first_cycle;
    int     drops;
    int     bad [8];
    int     losses [8];
    int     drops_after;
    int     bad_after [8];
    int     losses_after [8];
    int     lower;
    int     upper;
    int     count;
    spacing = 160;
    key = port_key(0, 8);
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = 0;
      tx_rotation[l] = (l < 4) ? l : 7 - l;
    end
    configure_port(0, 8, spacing);

    // Check that every first marker symbol is in one pin cycle
    first_cycle = -1;
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < 4; f++) begin
        if (first_cycle < 0) first_cycle = floor_div(symbol_bit_time(physical_symbol(0, f, tx_rotation[l], 0), tx_delay[l]), 100);
        if (floor_div(symbol_bit_time(physical_symbol(0, f, tx_rotation[l], 0), tx_delay[l]), 100) != first_cycle) fail("stimulus: markers not in one cycle");
      end
    end
    start_run();
    write_spacing(0, spacing);
    wait_all_valid(acquire_cycles(spacing));
    check_port_registers(0, grid);
    wait_cycles(6 * 64);
    expect_clean_counters("32 markers in one cycle");
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED");

    // One extra marker right after the true one, on lanes 0 and 1 of engine 0
    $display("[%0.3f ns] extra markers right after the true ones on lanes 0 and 1", $realtime);
    period = floor_div(source_index(), spacing) + 2;
    add_marker_run(key, 2, 2, period * spacing + 5, period * spacing + 9);
    add_marker_run(key, 5, 5, period * spacing + 5, period * spacing + 9);
    add_marker_run(key, 2, 2, (period + 3) * spacing + 5, (period + 3) * spacing + 9);
    add_marker_run(key, 5, 5, (period + 3) * spacing + 5, (period + 3) * spacing + 9);
    wait_pin_index((period + 4) * spacing + 300);
    read_counters(drops, bad, losses);
    if (drops + bad[0] + bad[1] != 4) fail($sformatf("four extra markers gave %0d drops and %0d + %0d bad markers", drops, bad[0], bad[1]));
    for (int l = 0; l < LANES; l++) if (losses[l] != 0 || (l > 1 && bad[l] != 0)) fail($sformatf("extra markers: lane %0d BAD %0d LOSSES %0d", l, bad[l], losses[l]));
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after extra markers");

    // Send an extra marker on every FEC lane two cycles after the true ones. One candidate a cycle enters the queue, so
    // at least 29 slots still hold their true candidate and drop the extra one. Every extra marker is dropped or is a
    // bad marker, and the drops are counted within 3 ck_half cycles of the candidates, well before the early read.
    $display("[%0.3f ns] extra markers on every FEC lane two cycles after the true ones", $realtime);
    begin
      logic [31:0] early;
      longint      extra_end;
      int          bad_total;
      int          late_offset;
      read_counters(drops, bad, losses);
      period = floor_div(source_index(), spacing) + 2;
      add_marker_run(key, 0, 31, period * spacing + 5, period * spacing + 9);
      extra_end = 0;
      for (int l = 0; l < LANES; l++) if (marker_end_cycle(l, period * spacing + 5) > extra_end) extra_end = marker_end_cycle(l, period * spacing + 5);
      wait_until_cycle(extra_end + LATENCY_LIMIT + 2 * DROP_COUNT_HALVES);
      read_value(ADDR_CANDIDATE_DROPS, early);
      wait_pin_index((period + 2) * spacing + 100);
      read_counters(drops_after, bad_after, losses_after);
      bad_total = 0;
      for (int l = 0; l < LANES; l++) bad_total += bad_after[l] - bad[l];
      $display("[%0.3f ns] 32 extra markers two cycles after the true ones: %0d dropped, %0d bad", $realtime, drops_after - drops, bad_total);
      if (drops_after - drops < 32 - 3 || drops_after - drops + bad_total != 32) begin
        fail($sformatf("32 extra markers two cycles after the true ones gave %0d drops and %0d bad markers", drops_after - drops, bad_total));
      end
      if (int'(early[15:0]) != drops_after) fail($sformatf("CANDIDATE_DROPS %0d soon after the extra markers, %0d later", early, drops_after));
      for (int l = 0; l < LANES; l++) if (losses_after[l] != losses[l]) fail($sformatf("extra markers two cycles late: LOCK_LOSSES[%0d] rose", l));

      // Send extra markers on lanes 0 to 3 only, 5 cycles past the pending limit after the true ones. Every true
      // candidate has left its slot by then, so none of the 16 extra candidates is dropped and each context of lanes 0
      // to 3 counts one bad marker.
      late_offset = 5 * (PENDING_LIMIT_CYCLES + 5) / 2;
      $display("[%0.3f ns] extra markers on lanes 0 to 3, %0d cycles after the true ones", $realtime, 2 * late_offset / 5);
      read_counters(drops, bad, losses);
      period = floor_div(source_index(), spacing) + 2;
      add_marker_run(key, 0, 15, period * spacing + late_offset, period * spacing + late_offset + 4);
      wait_pin_index((period + 1) * spacing + 100);
      read_counters(drops_after, bad_after, losses_after);
      if (drops_after != drops) fail($sformatf("extra markers past the pending limit: CANDIDATE_DROPS rose by %0d", drops_after - drops));
      for (int l = 0; l < LANES; l++) begin
        if (bad_after[l] - bad[l] != ((l < 4) ? 4 : 0) || losses_after[l] != losses[l]) begin
          fail($sformatf("extra markers past the pending limit: lane %0d counted %0d bad markers and %0d lock losses, expected %0d and 0",
                         l, bad_after[l] - bad[l], losses_after[l] - losses[l], (l < 4) ? 4 : 0));
        end
      end
      read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after extra markers on lanes 0 to 3");
    end

    // Miss four markers in a row on one FEC lane of every engine, each context in turn. The other seven contexts keep
    // their engine busy, so the sweep of a context can come before the grace has passed and only the next marker sees the miss.
    $display("[%0.3f ns] four missed markers in a row on one FEC lane of each engine, every context in turn", $realtime);
    begin
      logic [31:0] numbers;
      logic [31:0] locked;
      logic [31:0] dropped;
      int          context_of [32];
      int          number;
      int          falls;
      int          hit;
      for (int l = 0; l < LANES; l++) begin
        read_value(ADDR_LANE_NUMBER + 16'(4 * l), numbers);
        for (int s = 0; s < 4; s++) context_of[numbers[5*s +: 5]] = 4 * l + s;
      end
      for (int trial = 0; trial < 8; trial++) begin
        read_counters(drops, bad, losses);
        falls = port_falls[0];
        period = floor_div(source_index(), spacing) + 2;
        dropped = '0;
        for (int e = 0; e < 4; e++) begin
          number = 4 * (2 * e + trial / 4) + trial % 4;
          add_corruption(key, number, period * spacing, (period + 3) * spacing + 4);
          dropped[context_of[number]] = 1'b1;
        end
        drop_allowed[0] = 1'b1;

        // Read LOCKED after the next good marker has been taken and before a context in hunt can lock again
        wait_pin_index((period + 4) * spacing + 140);
        read_value(ADDR_LOCKED, locked);
        if (locked != ~dropped) fail($sformatf("LOCKED %h after four missed markers in a row, expected %h", locked, ~dropped));
        wait_port_valid(0, acquire_cycles(spacing));
        if (port_falls[0] == falls) fail("port kept fec_valid after contexts missed four markers in a row");

        // Count four bad markers and one lock loss on every lane with a dropped context, nothing elsewhere
        read_counters(drops_after, bad_after, losses_after);
        if (drops_after != drops) fail($sformatf("CANDIDATE_DROPS rose from %0d to %0d with missed markers", drops, drops_after));
        for (int l = 0; l < LANES; l++) begin
          hit = (l % 2 == trial / 4) ? 1 : 0;
          if (bad_after[l] - bad[l] != 4 * hit || losses_after[l] - losses[l] != hit) begin
            fail($sformatf("four missed markers, context bits %h: lane %0d counted %0d bad markers and %0d lock losses, expected %0d and %0d",
                           dropped, l, bad_after[l] - bad[l], losses_after[l] - losses[l], 4 * hit, hit));
          end
        end
      end
    end

    // Overflow engine 0 with a burst on lanes 0 and 1, away from the true markers
    $display("[%0.3f ns] burst of marker patterns on lanes 0 and 1", $realtime);
    write_expect(ADDR_CANDIDATE_DROPS, 32'd0, 4'hF, RESP_OKAY, "CANDIDATE_DROPS clear");
    read_counters(drops, bad, losses);
    period = floor_div(source_index(), spacing) + 2;
    count = 8;
    add_marker_run(key, 0, 7, period * spacing + 100, period * spacing + 100 + 5 * count - 1);
    lower = drop_lower_bound(8 * count, 2 * (count - 1) + 4, 1, 2);
    upper = 8 * count + 16;
    drop_allowed[0] = 1'b1;
    wait_pin_index((period + 3) * spacing + 300);
    read_counters(drops_after, bad_after, losses_after);
    $display("[%0.3f ns] burst of %0d candidates: %0d dropped, bounds %0d to %0d", $realtime, 8 * count, drops_after - drops, lower, upper);
    if (drops_after - drops < lower || drops_after - drops > upper) fail($sformatf("CANDIDATE_DROPS rose by %0d, bounds %0d to %0d", drops_after - drops, lower, upper));
    for (int l = 2; l < LANES; l++) begin
      if (bad_after[l] != bad[l] || losses_after[l] != losses[l]) fail($sformatf("burst on lanes 0 and 1 disturbed lane %0d", l));
    end
    wait_port_valid(0, acquire_cycles(spacing));
    read_counters(drops, bad, losses);
    wait_cycles(6 * 64);
    read_counters(drops_after, bad_after, losses_after);
    if (drops_after != drops) fail($sformatf("CANDIDATE_DROPS rose from %0d to %0d in clean traffic", drops, drops_after));

    // Flood every FEC lane with marker patterns until the counter saturates, then clear it during the flood
    $display("[%0.3f ns] marker patterns on every FEC lane", $realtime);
    period = floor_div(source_index(), spacing) + 2;
    count = 2450;
    add_marker_run(key, 0, 31, period * spacing + 20, period * spacing + 20 + 5 * count - 1);
    drop_allowed[0] = 1'b1;
    valid_forbidden[0] = 1'b1;
    lower = drop_lower_bound(32 * 2250, 2 * 2250 + 4, 4, LANES);
    if (lower < 32'hFFFF) fail($sformatf("stimulus: the flood guarantees only %0d drops", lower));
    wait_pin_index(period * spacing + 20 + 5 * 2250);
    read_expect(ADDR_CANDIDATE_DROPS, 32'h0000_FFFF, "CANDIDATE_DROPS saturated in the flood");
    begin
      logic [1:0]  response;
      logic [31:0] data;
      real         cleared;
      real         accepted;
      int          responses;
      int          window;
      int          span;
      axi_write(ADDR_CANDIDATE_DROPS, 32'd0, 4'hF, response);
      if (response != RESP_OKAY) fail($sformatf("CANDIDATE_DROPS clear returned %0d", response));
      cleared = last_response_time;
      wait_cycles(100);
      responses = read_responses;
      axi_issue_read(ADDR_CANDIDATE_DROPS);
      accepted = $realtime;
      axi_wait_read(responses, response, data);
      window = int'((accepted - cleared) / period_ns) - 4;
      span = int'((last_response_time - cleared) / period_ns) + 40;
      lower = drop_lower_bound(16 * window, window, 4, LANES);
      $display("[%0.3f ns] CANDIDATE_DROPS %0d after a clear in the flood, bounds %0d to %0d", $realtime, data, lower, 16 * span);
      if (int'(data) < lower || int'(data) > 16 * span) fail($sformatf("CANDIDATE_DROPS %0d after a clear in the flood, bounds %0d to %0d", data, lower, 16 * span));
      if (100 * lane_cycle > 40 * (period * spacing + 20 + 5 * count)) fail("stimulus: the flood ended before the counter was read");
    end
    wait_pin_index(period * spacing + 20 + 5 * count + 1000);
    write_expect(ADDR_CANDIDATE_DROPS, 32'd0, 4'hF, RESP_OKAY, "CANDIDATE_DROPS clear");
    read_expect(ADDR_CANDIDATE_DROPS, 32'd0, "CANDIDATE_DROPS after the flood and a clear");
  endtask

  // One symbol of FEC-lane skew beyond interleaving aligns, two fault
  task automatic run_fine_depth();
    /*verilator no_inline_task*/
    int     spacings [4] = '{160, 173, 160, 187};
    int     grid;
    int     port_grid;
    int     extra;
    int     early;
    int     latest;
    int     early_steps;
    int     coarse;
    longint unit_time [2][4];
    longint newest;
    int     smallest;
    int     largest;
    for (int p = 0; p < 4; p++) begin
      tx_delay[2*p] = 10 * (37 + 3 * p);
      tx_delay[2*p+1] = 10 * (5 * p);
      tx_rotation[2*p] = p % 4;
      tx_rotation[2*p+1] = (p + 2) % 4;
    end
    start_run();
    for (int p = 0; p < 4; p++) write_spacing(2 * p, spacings[p]);
    write_map(32'h07, 4'hF);
    wait_moves_done();
    for (int p = 0; p < 4; p++) configure_port(2 * p, 2, spacings[p]);
    wait_all_valid(acquire_cycles(187));
    grid = -1;
    for (int p = 0; p < 4; p++) begin
      check_port_registers(2 * p, port_grid);
      if (grid < 0) grid = port_grid;
      if (port_grid < 0 || port_grid != grid) fail("lanes do not share one symbol grid");
    end
    if (grid < 0) return;

    // Put each early lane 4 symbols past a whole word, with an interleave spread of 1 and the extra skew on top
    $display("[%0.3f ns] FEC-lane skew of 1 symbol on ports 0 and 4, 2 symbols on ports 2 and 6", $realtime);
    for (int p = 0; p < 4; p++) drop_allowed[2*p] = 1'b1;
    for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b0;
    wait_cycles(24);
    for (int p = 0; p < 4; p++) begin
      extra = (p % 2 == 0) ? 1 : 2;
      latest = 2 * p;
      early = 2 * p + 1;
      early_steps = int'(floor_mod(1 - grid, 4)) + 4 * p;
      tx_delay[early] = 10 * early_steps;
      tx_delay[latest] = 10 * (early_steps + 4 * (10 + extra) - 1);
      tx_skew[early][floor_mod(3 + tx_rotation[early], 4)] = extra;

      // Check the stimulus with the model
      newest = -(64'sd1 << 40);
      for (int i = 0; i < 2; i++) begin
        for (int f = 0; f < 4; f++) begin
          unit_time[i][f] = marker_unit_time(0, f, tx_rotation[2*p+i], tx_skew[2*p+i][f], tx_delay[2*p+i], grid);
          if (unit_time[i][f] > newest) newest = unit_time[i][f];
        end
      end
      smallest = 1 << 30;
      largest = 0;
      for (int f = 0; f < 4; f++) begin
        if (newest - unit_time[1][f] < smallest) smallest = int'(newest - unit_time[1][f]);
        if (newest - unit_time[1][f] > largest) largest = int'(newest - unit_time[1][f]);
      end
      if (delays_fit(smallest, largest, coarse) != (extra == 1) || largest - 5 * (smallest / 5) != 5 + extra) begin
        fail($sformatf("stimulus: port %0d needs delays %0d to %0d", 2 * p, smallest, largest));
      end
      if (extra == 2) valid_forbidden[2*p] = 1'b1;
    end
    tx_change_cycle = lane_cycle;
    for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b1;
    wait_port_valid(0, acquire_cycles(187));
    wait_port_valid(4, acquire_cycles(187));
    wait_port_fault(2, acquire_cycles(187));
    wait_port_fault(6, acquire_cycles(187));
    check_port_registers(0, port_grid);
    check_port_registers(4, port_grid);
    wait_cycles(300);
    if (!seen_link_fault[2] || !seen_link_fault[6] || seen_link_fault[0] || seen_link_fault[4]) fail($sformatf("link_fault %b", seen_link_fault));
    check_status("fine depth");
    run_relock_cases();
    run_short_relock_cases();
  endtask

  // What FEC lane b does while FEC lane a misses four markers and locks again
  localparam int RELOCK_B_MISSES_TWO = 0;
  localparam int RELOCK_B_NUMBER_TWO = 1;
  localparam int RELOCK_B_MISSES_ONE = 2;

  // FEC lane a misses markers n to n+3 and locks again with n+6. FEC lane b stays locked and misses n+5 and n+6, or
  // they carry lane number other, or it misses n+5 alone.
  function automatic void add_relock_edits(int key, int spacing, int a, int b, int kind, int other, longint n);
    if (n * spacing < source_index() + 40) fail($sformatf("stimulus: markers of period %0d edited after they were sent", n));
    add_corruption(key, a, n * spacing, (n + 3) * spacing + 4);
    case (kind)
      RELOCK_B_MISSES_TWO: add_corruption(key, b, (n + 5) * spacing, (n + 6) * spacing + 4);
      RELOCK_B_NUMBER_TWO: begin
        add_marker_copy(key, b, other, (n + 5) * spacing);
        add_marker_copy(key, b, other, (n + 6) * spacing);
      end
      default: add_corruption(key, b, (n + 5) * spacing, (n + 5) * spacing + 4);
    endcase
  endfunction

  // Expect some contexts out of lock and others locked just before the markers at a stream index, the first to show
  // their lock again after those markers, and the ports up within the LOCKED to fec_valid bound. Any port given may be
  // evaluated before another, so each is allowed the sum of their bounds. The output monitor watches link_fault.
  task automatic expect_relock(logic [7:0] ports, logic [31:0] relocking, logic [31:0] kept, longint index, string what);
    /*verilator no_inline_task*/
    logic [7:0]  lanes;
    logic [31:0] locked;
    longint      first_cycle;
    longint      shown_by;
    int          limit;
    int          coarse;
    int          size;
    lanes = '0;
    limit = 0;
    for (int first = 0; first < LANES; first++) begin
      if (!ports[first]) continue;
      size = port_size(expected_map, first);
      coarse = 0;
      for (int l = first; l < first + size; l++) begin
        lanes[l] = 1'b1;
        coarse += lane_coarse[l];
      end
      limit += evaluation_bound(size, coarse);
    end
    first_cycle = markers_begin(lanes, index);

    // Check lock and the ports just before the markers
    wait_until_cycle(first_cycle - 40);
    read_value(ADDR_LOCKED, locked);
    if (lane_cycle > first_cycle) fail($sformatf("stimulus: %s: LOCKED read %0d cycles after the markers began", what, lane_cycle - first_cycle));
    if ((locked & relocking) != 0 || (locked & kept) != kept) begin
      fail($sformatf("%s: LOCKED %h before the markers that lock contexts %h again, expected them clear and contexts %h set",
                     what, locked, relocking, kept));
    end
    if ((seen_valid & ports) != 0) fail($sformatf("%s: fec_valid %b while contexts %h are out of lock", what, seen_valid, relocking));

    // Read LOCKED until the contexts show their lock
    do read_value(ADDR_LOCKED, locked);
    while ((locked & relocking) != relocking && lane_cycle < first_cycle + 150);
    shown_by = lane_cycle;
    if ((locked & relocking) != relocking) begin
      fail($sformatf("%s: LOCKED %h, contexts %h not locked %0d cycles after their third marker reached the pins", what, locked, relocking,
                     lane_cycle - first_cycle));
      return;
    end

    // Expect the ports up within the bound
    while ((seen_valid & seen_link_up & ports) != ports && lane_cycle < shown_by + limit) @(posedge ck_lane);
    for (int first = 0; first < LANES; first++) begin
      if (!ports[first]) continue;
      if (!seen_valid[first] || !seen_link_up[first]) begin
        fail($sformatf("%s: port %0d not up %0d ck_lane cycles after LOCKED showed contexts %h locked again, at most %0d allowed (fec_valid %b, link_up %b, link_fault %b)",
                       what, first, lane_cycle - shown_by, relocking, limit, seen_valid, seen_link_up, seen_link_fault));
      end
      else begin
        $display("[%0.3f ns] %s: port %0d up %0d ck_lane cycles after the LOCKED read that showed the lock, at most %0d allowed",
                 $realtime, what, first, last_rise[first] - shown_by, limit);
      end
    end
  endtask

  // Contexts that lose lock through missed markers and lock again while another context of their port stays locked
  // across bad markers. The port manager brings the marker times within half a marker period, so the port comes up
  // again and never raises link_fault.
  task automatic run_relock_cases();
    /*verilator no_inline_task*/
    longint delays [8] = '{1, 2001, 731, 1261, 411, 1881, 91, 1541};
    int     spacing;
    int     grid;
    int     key;
    longint n;
    int     a;
    int     b;
    int     case_count;
    int     case_lane [];
    int     case_a [];
    int     case_b [];
    int     case_kind [];
    int     case_other [];
    longint case_period [];
    int     single_cases;
    int     pair;
    int     kind_count [3];
    string  kind_name [3] = '{"misses two markers", "carries another lane number twice", "misses one marker"};
    spacing = 1001;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (3 * l + 1) % 4;
    end

    // 1x800G with lanes up to 2,000 bits apart
    $display("[%0.3f ns] relock cases: 1x800G, spacing %0d, lanes up to 2000 bits apart", $realtime, spacing);
    restart_lanes(7'h00, spacing);
    for (int l = 0; l < LANES; l++) fault_forbidden[l] = 1'b1;
    key = port_key(0, 8);

    // FEC lane a on lane 1, the latest, and b on lane 0, the earliest, then the other way round
    for (int sub = 0; sub < 2; sub++) begin
      int lane_a;
      int lane_b;
      string what;
      lane_a = 1 - sub;
      lane_b = sub;
      a = number_in_slot(lane_a, 1);
      b = number_in_slot(lane_b, 2);
      n = floor_div(source_index(), spacing) + 2;
      what = $sformatf("1x800G, FEC lane %0d on lane %0d (delay %0d bits) relocks while FEC lane %0d on lane %0d (delay %0d bits) %s",
                       a, lane_a, tx_delay[lane_a], b, lane_b, tx_delay[lane_b], kind_name[sub]);
      $display("[%0.3f ns] relock case: %s", $realtime, what);
      add_relock_edits(key, spacing, a, b, sub, 4 * lane_b + (b + 1) % 4, n);
      drop_allowed[0] = 1'b1;
      expect_relock(8'h01, 32'd1 << context_of_number(lane_a, a), 32'd1 << context_of_number(lane_b, b), (n + 6) * spacing, what);
      drop_allowed[0] = 1'b0;
    end

    // 8x100G with every lane marking in one cycle
    $display("[%0.3f ns] relock cases: 8x100G, spacing %0d, every lane at the same delay", $realtime, spacing);
    drop_allowed[0] = 1'b1;
    write_map(32'h7F, 4'hF);
    wait_moves_done();
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = 1;
      configure_port(l, 1, spacing);
    end
    wait_all_valid(acquire_cycles(spacing));
    for (int first = 0; first < LANES; first++) check_port_registers(first, grid);

    // One case a period on the lanes in turn. Where every lane marks in one cycle, b misses one marker, and its next
    // marker reaches the engine after a's when b's slot comes later in the arbiter's turn. The arbiter takes the slots
    // round robin from the last one granted, so the cases sweep a and b over every ordered pair of slots. Elsewhere b
    // misses, or mislabels, two markers.
    case_count = 32;
    case_lane = new[case_count];
    case_a = new[case_count];
    case_b = new[case_count];
    case_kind = new[case_count];
    case_other = new[case_count];
    case_period = new[case_count];
    single_cases = 0;
    for (int k = 0; k < 3; k++) kind_count[k] = 0;
    n = floor_div(source_index(), spacing) + 2;
    for (int c = 0; c < case_count; c++) begin
      case_lane[c] = c % LANES;
      case_period[c] = n + c;
      if (markers_in_one_cycle(8'hFF, (n + c + 6) * spacing)) begin
        pair = single_cases % 12;
        case_kind[c] = RELOCK_B_MISSES_ONE;
        case_b[c] = number_in_slot(case_lane[c], 3 - pair / 3);
        case_a[c] = number_in_slot(case_lane[c], (3 - pair / 3 + 1 + pair % 3) % 4);
        single_cases++;
      end
      else begin
        case_kind[c] = (case_lane[c] % 2 == 0) ? RELOCK_B_MISSES_TWO : RELOCK_B_NUMBER_TWO;
        case_a[c] = number_in_slot(case_lane[c], case_lane[c] % 4);
        case_b[c] = number_in_slot(case_lane[c], (case_lane[c] + 2) % 4);
      end
      case_other[c] = number_in_slot(case_lane[c], (case_lane[c] + 1) % 4);
      kind_count[case_kind[c]]++;
    end
    $display("[%0.3f ns] %0d relock cases: b %s in %0d, %s in %0d, %s in %0d", $realtime, case_count, kind_name[0], kind_count[0],
             kind_name[1], kind_count[1], kind_name[2], kind_count[2]);
    if (single_cases < 24) fail($sformatf("stimulus: only %0d cases with b missing one marker", single_cases));

    // Edit each case's streams more than a period before its first missed marker, and allow its port to drop from
    // before its fourth missed marker until it is up again
    for (int c = 0; c < case_count + 7; c++) begin
      if (c < case_count) begin
        add_relock_edits(port_key(case_lane[c], 1), spacing, case_a[c], case_b[c], case_kind[c], case_other[c], case_period[c]);
      end
      if (c >= 3 && c - 3 < case_count) drop_allowed[case_lane[c-3]] = 1'b1;
      if (c >= 7) begin
        int    d;
        string what;
        d = c - 7;
        what = $sformatf("8x100G case %0d, FEC lane %0d of lane %0d (slot %0d) relocks while FEC lane %0d (slot %0d) %s", d, case_a[d],
                         case_lane[d], context_of_number(case_lane[d], case_a[d]) % 4, case_b[d],
                         context_of_number(case_lane[d], case_b[d]) % 4, kind_name[case_kind[d]]);
        expect_relock(8'h01 << case_lane[d], 32'd1 << context_of_number(case_lane[d], case_a[d]),
                      32'd1 << context_of_number(case_lane[d], case_b[d]), (case_period[d] + 6) * spacing, what);
        drop_allowed[case_lane[d]] = 1'b0;
      end
    end
    wait_cycles(200);
    for (int l = 0; l < LANES; l++) fault_forbidden[l] = 1'b0;
    check_status("relock cases");
  endtask

  // Relock cases at the shortest spacing, where a missed marker can be counted more than a period after its expected
  // time. On each lane of 8x100G in turn, FEC lane a in slot 1 misses four markers and locks again while FEC lane b in
  // slot 0 misses the second and third of the markers that lock a. The odd lanes are delayed by 2,000 bits, which on
  // those lanes puts the count of b's first missed marker after a's lock, so the port is evaluated while b still
  // expects that marker, two periods behind a. Every port must come up within its bound and never raise link_fault.
  task automatic run_short_relock_cases();
    /*verilator no_inline_task*/
    int     spacing;
    longint n;
    longint period;
    int     a;
    int     b;
    string  what;
    spacing = 160;
    for (int l = 0; l < LANES; l++) tx_delay[l] = (l % 2 == 0) ? 1 : 2001;

    // 8x100G with the odd lanes 2,000 bits behind the even lanes
    $display("[%0.3f ns] relock cases: 8x100G, spacing %0d, odd lanes 2000 bits behind the even lanes", $realtime, spacing);
    restart_lanes(7'h7F, spacing);
    for (int l = 0; l < LANES; l++) fault_forbidden[l] = 1'b1;

    // Edit every lane's streams at once, six periods apart
    n = floor_div(source_index(), spacing) + 4;
    for (int l = 0; l < LANES; l++) begin
      add_relock_edits(port_key(l, 1), spacing, number_in_slot(l, 1), number_in_slot(l, 0), RELOCK_B_MISSES_TWO, 0, n + 6 * l);
    end

    // Allow each port to drop from two periods after a's first missed marker until it is up again
    for (int l = 0; l < LANES; l++) begin
      period = n + 6 * l;
      a = number_in_slot(l, 1);
      b = number_in_slot(l, 0);
      what = $sformatf("8x100G spacing %0d, FEC lane %0d of lane %0d (slot 1) relocks while FEC lane %0d (slot 0) misses two markers",
                       spacing, a, l, b);
      wait_until_cycle(markers_begin(8'h01 << l, (period + 2) * spacing));
      drop_allowed[l] = 1'b1;
      expect_relock(8'h01 << l, 32'd1 << (4 * l + 1), 32'd1 << (4 * l), (period + 6) * spacing, what);
      drop_allowed[l] = 1'b0;
    end
    wait_cycles(200);
    for (int l = 0; l < LANES; l++) fault_forbidden[l] = 1'b0;
    check_status("relock cases at spacing 160");
  endtask

  // Candidates that follow one another in a lock engine, from hunt after reset and in lock, and the bit offset step
  task automatic run_context_pipeline();
    /*verilator no_inline_task*/
    int          spacing;
    int          key;
    int          grid;
    longint      period;
    longint      start;
    longint      marker_cycle;
    longint      index;
    logic [31:0] value;
    int          drops;
    int          bad [8];
    int          losses [8];
    int          drops_after;
    int          bad_after [8];
    int          losses_after [8];
    spacing = 2000;
    key = port_key(0, 8);
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = 70 * l + 1;
      tx_rotation[l] = (3 * l + 2) % 4;
    end
    configure_port(0, 8, spacing);

    // Send two markers ten symbols apart on one FEC lane of every odd lane as soon as the lane domain leaves reset.
    // Markers on one FEC lane only five symbols apart would find the first still pending and drop the second.
    fork
      begin : place_pairs
        longint pair_index;
        longint early_index;
        longint follow_index;
        longint release_cycle;
        longint last_bit;
        @(posedge lane_rst_n);
        release_cycle = lane_cycle;
        for (int e = 0; e < 4; e++) begin
          // Put markers on the FEC lanes of the lane whose last bit is on the pins before the lane domain can leave
          // reset, and a later marker on each. A context that took the early one would count the later one as bad.
          for (int f = 0; f < 4; f++) begin
            early_index = index_at_cycle(2 * e + 1, f, release_cycle + 2);
            last_bit = symbol_bit_time(physical_symbol(early_index, f, tx_rotation[2*e+1], tx_skew[2*e+1][f]) + 16, tx_delay[2*e+1]) + 9;
            if (floor_div(last_bit, 100) > release_cycle + 3) continue;
            add_marker_run(key, 8 * e + 4 + f, 8 * e + 4 + f, early_index, early_index + 4);
            if (f != e) begin
              follow_index = index_at_cycle(2 * e + 1, f, release_cycle + 40 + 4 * e);
              add_marker_run(key, 8 * e + 4 + f, 8 * e + 4 + f, follow_index, follow_index + 4);
            end
            $display("[%0.3f ns] marker on FEC lane %0d ends in pin cycle %0d, lane_rst_n rose in cycle %0d", $realtime, 8 * e + 4 + f,
                     floor_div(last_bit, 100), release_cycle);
          end
          pair_index = index_at_cycle(2 * e + 1, e, lane_cycle + 14 + 4 * e);
          add_marker_run(key, 8 * e + 4 + e, 8 * e + 4 + e, pair_index, pair_index + 4);
          add_marker_run(key, 8 * e + 4 + e, 8 * e + 4 + e, pair_index + 10, pair_index + 14);
        end
      end
    join_none
    start_run();
    wait_cycles(100);

    // Count the second marker of each pair once, before the first true marker arrives, and no bad marker from the
    // markers that reached the pins in reset
    $display("[%0.3f ns] marker pairs from hunt on lanes 1, 3, 5 and 7", $realtime);
    for (int l = 0; l < LANES; l++) begin
      read_value(ADDR_BAD_MARKERS + 16'(4 * l), value);
      if (value != 32'(l % 2)) fail($sformatf("BAD_MARKERS[%0d] %0d after %0d marker pairs from hunt", l, value, l % 2));
    end
    read_expect(ADDR_CANDIDATE_DROPS, 32'd0, "CANDIDATE_DROPS after the marker pairs");
    if (lane_cycle >= marker_end_cycle(0, spacing)) fail("stimulus: the pair counts were read after the first true marker");
    write_spacing(0, spacing);
    wait_all_valid(acquire_cycles(spacing));
    check_port_registers(0, grid);

    // Send patterns on lanes 2e, 2e+1, 2e+1 and 2e of every engine a word or two apart, away from the true markers
    $display("[%0.3f ns] back-to-back candidates on both lanes of every engine", $realtime);
    read_counters(drops, bad, losses);
    period = floor_div(source_index(), spacing) + 1;
    start = marker_end_cycle(LANES - 1, period * spacing) + 100;
    for (int e = 0; e < 4; e++) begin
      index = index_at_cycle(2 * e, (e + 1) % 4, start + 24 * e);
      add_marker_run(key, 8 * e + (e + 1) % 4, 8 * e + (e + 1) % 4, index, index + 4);
      add_marker_run(key, 8 * e + (e + 1) % 4, 8 * e + (e + 1) % 4, index + 15, index + 19);
      index = index_at_cycle(2 * e + 1, (e + 2) % 4, start + 24 * e + 2);
      add_marker_run(key, 8 * e + 4 + (e + 2) % 4, 8 * e + 4 + (e + 2) % 4, index, index + 4);
      add_marker_run(key, 8 * e + 4 + (e + 2) % 4, 8 * e + 4 + (e + 2) % 4, index + 10, index + 14);
    end
    wait_until_cycle(start + 200);
    read_counters(drops_after, bad_after, losses_after);
    if (drops_after != drops) fail($sformatf("back-to-back candidates: CANDIDATE_DROPS rose from %0d to %0d", drops, drops_after));
    for (int l = 0; l < LANES; l++) begin
      if (bad_after[l] - bad[l] != 2 || losses_after[l] != losses[l]) begin
        fail($sformatf("two patterns on lane %0d gave %0d bad markers and %0d lock losses", l, bad_after[l] - bad[l], losses_after[l] - losses[l]));
      end
    end
    read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED after back-to-back candidates");

    // Fill engine 0's queue region from lane 1 alone, then send four patterns in a row on one context of engines 1 to 3.
    // The bursts end one word apart, so that the region stays full for a cycle without a grant after one of them.
    $display("[%0.3f ns] bursts on lane 1, four patterns in a row on lanes 2, 4 and 6", $realtime);
    read_counters(drops, bad, losses);
    period = floor_div(source_index(), spacing) + 1;
    start = marker_end_cycle(LANES - 1, period * spacing) + 60;
    for (int burst = 0; burst < 4; burst++) begin
      index = index_at_cycle(1, 0, start + 100 * burst);
      add_marker_run(key, 4, 7, index, index + 5 * (16 + burst) - 1);
    end
    for (int e = 1; e < 4; e++) begin
      index = index_at_cycle(2 * e, 1, start + 400 + 24 * e);
      for (int pattern = 0; pattern < 4; pattern++) add_marker_run(key, 8 * e + 1, 8 * e + 1, index + 10 * pattern, index + 10 * pattern + 4);
    end
    drop_allowed[0] = 1'b1;
    wait_until_cycle(start + 560);
    read_counters(drops_after, bad_after, losses_after);
    if (bad_after[0] != bad[0] || losses_after[0] != losses[0]) begin
      fail($sformatf("lane 0 counted %0d bad markers and %0d lock losses while lane 1 alone filled the queue region",
                     bad_after[0] - bad[0], losses_after[0] - losses[0]));
    end
    for (int e = 1; e < 4; e++) begin
      if (bad_after[2*e] - bad[2*e] != 4 || losses_after[2*e] - losses[2*e] != 1) begin
        fail($sformatf("four patterns in a row on lane %0d gave %0d bad markers and %0d lock losses", 2 * e, bad_after[2*e] - bad[2*e], losses_after[2*e] - losses[2*e]));
      end
      if (bad_after[2*e+1] != bad[2*e+1] || losses_after[2*e+1] != losses[2*e+1]) fail($sformatf("lane %0d counted events without patterns", 2 * e + 1));
    end
    read_value(ADDR_LOCKED, value);
    if (value[3:0] != 4'hF) fail($sformatf("LOCKED %h: lane 0 left lock while lane 1 filled the queue region", value));
    for (int e = 1; e < 4; e++) begin
      if ($countones(value[8*e +: 4]) != 3) fail($sformatf("LOCKED %h: lane %0d should have exactly one context out of lock", value, 2 * e));
    end

    // Move lane 3 by one bit as its contexts are cleared after a marker, and offer a marker that only an early offset step finds
    $display("[%0.3f ns] lane 3 moved by one bit", $realtime);
    read_counters(drops, bad, losses);
    period = floor_div(source_index(), spacing) + 1;
    marker_cycle = marker_end_cycle(3, period * spacing);
    for (int n = 12; n < 16; n++) add_corruption(key, n, (period + 1) * spacing, (period + 1) * spacing + 4);
    add_marker_run(key, 12, 15, (period + 1) * spacing + 100, (period + 1) * spacing + 104);
    if (marker_end_cycle(3, (period + 1) * spacing + 100) >= marker_cycle + (4 * spacing + 640) / 10) fail("stimulus: the early marker comes too late");
    drop_allowed[0] = 1'b1;
    rise_not_before[0] = marker_cycle + (4 * spacing + 640) / 10 + 2 * spacing * 2 / 5;
    pulse_signal(8'h08, marker_cycle + 60);
    tx_delay[3] = tx_delay[3] + 1;
    tx_change_cycle = lane_cycle;
    wait_cycles(24);
    if (seen_valid[0]) fail("port still valid 24 cycles after pma_signal_ok of lane 3 fell");
    wait_port_valid(0, acquire_cycles(spacing));
    check_port_registers(0, grid);
    read_counters(drops_after, bad_after, losses_after);
    if (bad_after[3] != bad[3] || losses_after[3] != losses[3]) begin
      fail($sformatf("lane 3 found a marker before it can have stepped its bit offset: %0d bad markers, %0d lock losses",
                     bad_after[3] - bad[3], losses_after[3] - losses[3]));
    end
    check_status("context pipeline");

    // Reset again with markers on every FEC lane in the first pin cycles after lane_rst_n rises, and a later marker on
    // each. They all end before the lane domain can leave reset, so a context that took one would count a bad marker.
    $display("[%0.3f ns] markers on the pins as lane_rst_n rises", $realtime);
    judge = 1'b0;
    drop_allowed[0] = 1'b1;

    // Put lane 3 back on the bit grid of the other lanes
    tx_delay[3] = tx_delay[3] - 1;
    tx_change_cycle = lane_cycle;
    drive_lane_reset(1'b0);
    wait_cycles(40);
    period = floor_div(source_index(), spacing) + 1;
    wait_until_cycle(marker_end_cycle(LANES - 1, period * spacing) + 40);
    #(period_ns * 0.1);
    start = lane_cycle;
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < 4; f++) begin
        index = index_at_cycle(l, f, start + 1);
        if (floor_div(symbol_bit_time(physical_symbol(index, f, tx_rotation[l], tx_skew[l][f]) + 16, tx_delay[l]) + 9, 100) > start + 3) begin
          fail($sformatf("stimulus: the marker on lane %0d FEC lane %0d ends too late", l, f));
        end
        add_marker_run(key, 4 * l + f, 4 * l + f, index, index + 4);
        index = index_at_cycle(l, f, start + 40 + 2 * l);
        add_marker_run(key, 4 * l + f, 4 * l + f, index, index + 4);
      end
    end

    // Release just after the first marked pin cycle is driven, and read the counts before the next true marker
    #(period_ns * 0.5);
    drive_lane_reset(1'b1);
    lane_domain_cleared();
    wait_until_cycle(start + 120);
    for (int l = 0; l < LANES; l++) read_expect(ADDR_BAD_MARKERS + 16'(4 * l), 32'd0, "BAD_MARKERS after markers sent as lane_rst_n rose");
    if (lane_cycle >= marker_end_cycle(0, (period + 1) * spacing) - 20) fail("stimulus: the counts were read after the next true marker");
    run_missed_markers_under_load();
  endtask

  // Flood every FEC lane of one lane of an engine with marker patterns, and send payload without markers on the engine's
  // other lane. The quiet lane's contexts must each count one missed marker a period and leave lock after four, and its
  // port must stop. Lanes 2 and 5 flood engines 1 and 2, and lanes 3 and 4 go quiet.
  task automatic run_missed_markers_under_load();
    /*verilator no_inline_task*/
    longint delays [8] = '{1, 311, 621, 931, 1241, 1551, 1861, 2001};
    int     flooded [2] = '{2, 5};
    int     quiet [2] = '{3, 4};
    int     spacing;
    longint start;
    longint index;
    longint first_index;
    longint last_index;
    longint missed [2];
    longint due;
    int     falls [8];
    logic [31:0] locked;
    int     drops;
    int     bad [8];
    int     losses [8];
    int     drops_after;
    int     bad_after [8];
    int     losses_after [8];
    spacing = 1001;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l + 2) % 4;
    end
    $display("[%0.3f ns] missed markers under load: 8x100G, spacing %0d", $realtime, spacing);
    restart_lanes(7'h7F, spacing);
    read_counters(drops, bad, losses);
    for (int l = 0; l < LANES; l++) falls[l] = port_falls[l];

    // Flood from cycle T, and silence the quiet lanes from their first marker period that starts after T + 200
    start = lane_cycle + 100;
    last_index = floor_div(source_index(), spacing) * spacing + 10 * spacing;
    for (int i = 0; i < 2; i++) begin
      index = index_at_cycle(flooded[i], 0, start);
      add_marker_run(port_key(flooded[i], 1), 0, 3, index, last_index);
      index = index_at_cycle(quiet[i], 0, start + 200);
      missed[i] = floor_div(index, spacing) + 1;
      first_index = (index > (missed[i] - 1) * spacing + 5) ? index : (missed[i] - 1) * spacing + 5;
      add_payload(port_key(quiet[i], 1), 0, 3, first_index, last_index);
      drop_allowed[flooded[i]] = 1'b1;
      drop_allowed[quiet[i]] = 1'b1;
      valid_forbidden[quiet[i]] = 1'b1;
      $display("[%0.3f ns] lane %0d floods engine %0d from cycle %0d, lane %0d misses its markers from period %0d", $realtime,
               flooded[i], flooded[i] / 2, start, quiet[i], missed[i]);
    end

    // Expect three missed markers to leave the quiet lanes locked and their ports up, as the fourth falls due
    due = -1;
    for (int i = 0; i < 2; i++) begin
      if (due < 0 || markers_begin(8'h01 << quiet[i], (missed[i] + 3) * spacing) < due) due = markers_begin(8'h01 << quiet[i], (missed[i] + 3) * spacing);
    end
    if (lane_cycle > due - 30) fail("stimulus: the lock before the fourth missed marker was checked late");
    wait_until_cycle(due - 30);
    read_value(ADDR_LOCKED, locked);
    for (int i = 0; i < 2; i++) begin
      if (locked[4*quiet[i] +: 4] != 4'hF || !seen_valid[quiet[i]] || port_falls[quiet[i]] != falls[quiet[i]]) begin
        fail($sformatf("missed markers under load: lane %0d after three missed markers: LOCKED %h, fec_valid %b, port fell %0d times, expected locked and up",
                       quiet[i], locked, seen_valid, port_falls[quiet[i]] - falls[quiet[i]]));
      end
    end

    // A miss is counted 48 cycles after its expected time in the interface, which states no bound under a flood of
    // candidates. So expect the port down one marker period after the fourth miss is due, and judge the counts at the end
    // of the fifth period rather than to the cycle.
    for (int i = 0; i < 2; i++) wait_until_cycle(markers_begin(8'h01 << quiet[i], (missed[i] + 4) * spacing));
    for (int i = 0; i < 2; i++) begin
      if (seen_valid[quiet[i]] || seen_link_up[quiet[i]] || port_falls[quiet[i]] != falls[quiet[i]] + 1) begin
        fail($sformatf("missed markers under load: port %0d up (fec_valid %b, link_up %b, fell %0d times) one marker period after lane %0d missed its fourth marker",
                       quiet[i], seen_valid, seen_link_up, port_falls[quiet[i]] - falls[quiet[i]], quiet[i]));
      end
    end
    for (int i = 0; i < 2; i++) wait_until_cycle(markers_begin(8'h01 << quiet[i], (missed[i] + 5) * spacing));
    read_counters(drops_after, bad_after, losses_after);
    read_value(ADDR_LOCKED, locked);
    for (int i = 0; i < 2; i++) begin
      $display("[%0.3f ns] lane %0d without markers beside a flood: BAD_MARKERS %0d, LOCK_LOSSES %0d, LOCKED %h", $realtime, quiet[i],
               bad_after[quiet[i]] - bad[quiet[i]], losses_after[quiet[i]] - losses[quiet[i]], locked);
      if (bad_after[quiet[i]] - bad[quiet[i]] != 16 || losses_after[quiet[i]] - losses[quiet[i]] != 4 || locked[4*quiet[i] +: 4] != 4'h0) begin
        fail($sformatf("missed markers under load: lane %0d counted %0d bad markers and %0d lock losses with LOCKED %h in five periods without markers, expected 16, 4 and its contexts clear",
                       quiet[i], bad_after[quiet[i]] - bad[quiet[i]], losses_after[quiet[i]] - losses[quiet[i]], locked));
      end
    end

    // Expect the lanes of the other engines untouched
    for (int l = 0; l < LANES; l++) begin
      if (l / 2 == 1 || l / 2 == 2) continue;
      if (bad_after[l] != bad[l] || losses_after[l] != losses[l] || locked[4*l +: 4] != 4'hF || port_falls[l] != falls[l]) begin
        fail($sformatf("missed markers under load: lane %0d of an engine without flood counted %0d bad markers and %0d lock losses, LOCKED %h, port fell %0d times",
                       l, bad_after[l] - bad[l], losses_after[l] - losses[l], locked, port_falls[l] - falls[l]));
      end
    end
  endtask

  // One-cycle pma_signal_ok drops and map writes that move every lane, swept over the cycles after a marker
  task automatic run_signal_pulse();
    /*verilator no_inline_task*/
    int          spacing;
    int          grid;
    longint      period;
    longint      pulse_cycle;
    logic [7:0]  pulsed;
    logic [7:0]  was_valid;
    logic [31:0] pulsed_bits;
    logic [31:0] locked;
    logic [6:0]  new_map;
    longint      response_cycle;
    spacing = 160;
    pulsed = 8'h99;
    for (int l = 0; l < LANES; l++) begin
      pulsed_bits[4*l +: 4] = pulsed[l] ? 4'hF : 4'h0;
      tx_delay[l] = 10 * ((3 * l) % 8) + 1;
      tx_rotation[l] = (l + 1) % 4;
    end
    start_run();
    for (int p = 0; p < LANES; p++) write_spacing(p, spacing);
    write_map(32'h7F, 4'hF);
    wait_moves_done();
    for (int p = 0; p < LANES; p++) configure_port(p, 1, spacing);
    wait_all_valid(acquire_cycles(spacing));
    for (int p = 0; p < LANES; p++) check_port_registers(p, grid);

    // Pulse lanes 0, 3, 4 and 7, one lane of every engine, and expect their contexts back in lock three markers later
    $display("[%0.3f ns] one-cycle pma_signal_ok pulses on lanes 0, 3, 4 and 7", $realtime);
    for (int offset = 0; offset < 48; offset++) begin
      period = floor_div(source_index(), spacing) + 1;
      if (marker_end_cycle(0, period * spacing) + offset <= lane_cycle + 2) period++;
      pulse_cycle = marker_end_cycle(0, period * spacing) + offset;
      for (int l = 0; l < LANES; l++) begin
        if (pulsed[l]) drop_allowed[l] = 1'b1;
      end
      pulse_signal(pulsed, pulse_cycle);
      was_valid = seen_valid;
      for (int l = 0; l < LANES; l++) begin
        if (pulsed[l]) rise_not_before[l] = pulse_cycle + 2 * spacing * 2 / 5;
      end
      watch_bounds(pulsed, pulse_cycle + 3, spacing, 0);
      wait_cycles(8);
      read_value(ADDR_LOCKED, locked);
      if ((locked & pulsed_bits) != 0 || (locked | pulsed_bits) != 32'hFFFF_FFFF) begin
        fail($sformatf("LOCKED %h after a pma_signal_ok pulse %0d cycles after a marker on lanes %b", locked, offset, pulsed));
      end
      if ((was_valid & pulsed & seen_valid) != 0) fail($sformatf("fec_valid %b still high after a pma_signal_ok pulse on lanes %b", seen_valid, pulsed));
      follow_locks_until(marker_end_cycle(LANES - 1, (period + 3) * spacing) + 60);
      read_expect(ADDR_LOCKED, 32'hFFFF_FFFF, "LOCKED three markers after a pma_signal_ok pulse");
      if (offset % 8 == 7) begin
        for (int l = 0; l < LANES; l++) begin
          if (pulsed[l]) wait_port_valid(l, acquire_cycles(spacing));
        end
      end
    end
    expect_clean_counters("pma_signal_ok pulses");

    // Move every lane between 8x100G and 4x200G, the write swept over a marker
    $display("[%0.3f ns] map writes that move every lane", $realtime);
    for (int step = 0; step < 24; step++) begin
      new_map = (step % 2 == 0) ? 7'h07 : 7'h7F;
      period = floor_div(source_index(), spacing) + 1;
      if (marker_end_cycle(0, period * spacing) - 12 + 2 * step <= lane_cycle) period++;
      wait_until_cycle(marker_end_cycle(0, period * spacing) - 12 + 2 * step);
      write_map({25'd0, new_map}, 4'hF);
      response_cycle = lane_cycle;
      for (int l = 0; l < LANES; l++) rise_not_before[l] = lane_cycle + 2 * spacing * 2 / 5;
      wait_moves_done();
      for (int first = 0; first < LANES; first++) begin
        if (port_first(new_map, first) == first) configure_port(first, port_size(new_map, first), spacing);
      end
      // Count from the later of the release and the change of the transmitted streams
      if (lane_cycle > response_cycle + 4) response_cycle = lane_cycle - 4;
      watch_bounds((new_map == 7'h07) ? 8'h55 : 8'hFF, response_cycle + 4, spacing, 0);
      read_value(ADDR_LOCKED, locked);
      if (locked != 0) fail($sformatf("LOCKED %h after a map write that moved every lane", locked));
      expect_locked_by(8'hFF, response_cycle + 4 + lock_bound(spacing, 0), "LOCKED after a map write that moved every lane");
    end
    wait_all_valid(acquire_cycles(spacing));
    for (int first = 0; first < LANES; first++) begin
      if (port_first(expected_map, first) == first) check_port_registers(first, grid);
    end
    begin
      int drops;
      int bad [8];
      int losses [8];
      read_counters(drops, bad, losses);
      if (drops != 0) fail($sformatf("map writes: CANDIDATE_DROPS %0d", drops));
      for (int l = 0; l < LANES; l++) if (losses[l] != 0) fail($sformatf("map writes: LOCK_LOSSES[%0d] %0d", l, losses[l]));
    end
    check_status("signal pulses");
  endtask

  // MAP 0x13 and back to 0x1B at several points of the move, while lanes 2 to 7 keep delivering
  task automatic run_map_bounce();
    /*verilator no_inline_task*/
    longint      delays [8] = '{321, 1, 151, 51, 11, 91, 31, 61};
    int          spacing;
    int          grid;
    int          polls;
    logic [31:0] locked;
    int          drops;
    int          bad [8];
    int          losses [8];
    spacing = 160;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (l + 1) % 4;
    end
    start_run();
    for (int p = 0; p < 5; p++) write_spacing(p, spacing);
    write_map(32'h1B, 4'hF);
    wait_moves_done();
    for (int p = 0; p < 4; p++) configure_port(p, 1, spacing);
    configure_port(4, 4, spacing);
    wait_all_valid(acquire_cycles(spacing));
    for (int first = 0; first < 5; first++) check_port_registers(first, grid);

    // Bounce -1 lets the 200G port come up, 0 writes 0x1B right behind 0x13, 1 once the move has taken effect,
    // and the others a growing number of cycles after lanes 0 and 1 have locked under the 200G port
    for (int bounce = -1; bounce < 10; bounce++) begin
      write_map(32'h13, 4'hF);
      if (bounce != 0) begin
        wait_moves_done();
        configure_port(0, 2, spacing);
      end
      if (bounce == -1) begin
        watch_bounds(8'h01, lane_cycle, spacing, 0);
        wait_port_valid(0, acquire_cycles(spacing));
        check_port_registers(0, grid);
      end
      else if (bounce >= 2) begin
        polls = 0;
        do begin
          read_value(ADDR_LOCKED, locked);
          polls++;
        end while (locked[7:0] != 8'hFF && polls < 100);
        if (locked[7:0] != 8'hFF) fail("lanes 0 and 1 did not lock under the 200G port");
        wait_cycles(8 * (bounce - 2));
      end
      $display("[%0.3f ns] bounce %0d: MAP back to 0x1B", $realtime, bounce);
      write_map(32'h1B, 4'hF);
      wait_moves_done();
      configure_port(0, 1, spacing);
      configure_port(1, 1, spacing);
      watch_bounds(8'h03, lane_cycle, spacing, 0);
      wait_port_valid(0, acquire_cycles(spacing));
      wait_port_valid(1, acquire_cycles(spacing));
      check_port_registers(0, grid);
      check_port_registers(1, grid);
    end
    read_counters(drops, bad, losses);
    if (drops != 0) fail($sformatf("map bounce: CANDIDATE_DROPS %0d", drops));
    for (int l = 0; l < LANES; l++) if (losses[l] != 0) fail($sformatf("map bounce: LOCK_LOSSES[%0d] %0d", l, losses[l]));
    for (int l = 2; l < LANES; l++) if (bad[l] != 0) fail($sformatf("map bounce: BAD_MARKERS[%0d] %0d on an untouched lane", l, bad[l]));
    check_status("map bounce");

    // Join lanes 0 and 1 again, and move lanes 2 and 3 between two 100G ports and one 200G port every few dozen cycles
    // until the 200G port on lanes 0 and 1 is up. The writes do not move that port, so its evaluation goes on and it
    // comes up within its bound, while the toggled lanes keep restarting.
    $display("[%0.3f ns] lanes 2 and 3 moved to and fro while the port on lanes 0 and 1 aligns", $realtime);
    begin
      longint deadline;
      int     toggles;
      write_map(32'h13, 4'hF);
      wait_moves_done();
      configure_port(0, 2, spacing);
      watch_bounds(8'h01, lane_cycle, spacing, 0);
      deadline = lane_cycle + lock_bound(spacing, 0) + evaluation_bound(2, 2 * MAX_COARSE_WORDS);
      toggles = 0;
      while (port_state[0] == PORT_IDLE && lane_cycle < deadline + 100) begin
        write_map((toggles % 2 == 0) ? 32'h03 : 32'h13, 4'hF);
        toggles++;

        // Read LOCKED in the gap between writes until lanes 0 and 1 have shown their lock
        if (lock_pending(0)) begin
          logic [31:0] locked;
          read_value(ADDR_LOCKED, locked);
        end
        else begin
          wait_cycles(20);
        end
      end
      $display("[%0.3f ns] %0d map writes moved lanes 2 and 3 while the port on lanes 0 and 1 aligned", $realtime, toggles);
      if (toggles < 4) fail($sformatf("stimulus: only %0d map writes during the alignment", toggles));
      wait_port_valid(0, acquire_cycles(spacing));
      check_port_registers(0, grid);
      if (expected_map != 7'h13) write_map(32'h13, 4'hF);
      wait_moves_done();
      configure_port(2, 1, spacing);
      configure_port(3, 1, spacing);
      wait_all_valid(acquire_cycles(spacing));
      check_port_registers(2, grid);
      check_port_registers(3, grid);
    end
  endtask

  // Marker times with bit 23 set, which the word time reaches about 3.36 million ck_lane cycles after the lane reset.
  // A 1x800G port aligns shortly before bit 23 is set and delivers across it, then every lane drops its signal and the
  // port aligns again from marker times that all have bit 23 set.
  task automatic run_time_wrap();
    /*verilator no_inline_task*/
    longint delays [8] = '{900, 41, 1730, 2260, 380, 1333, 2702, 615};
    int     spacing;
    int     grid;
    longint release_cycle;
    longint flip_cycle;
    spacing = 160;
    for (int l = 0; l < LANES; l++) begin
      tx_delay[l] = delays[l];
      tx_rotation[l] = (3 * l + 1) % 4;
      tx_signal[l] = 1'b0;
    end
    configure_port(0, 8, spacing);
    start_run();
    write_spacing(0, spacing);

    // Count the word time from the release, 5 symbols every two ck_lane cycles
    release_cycle = lane_cycle - 24;
    flip_cycle = release_cycle + (longint'(1) << 23) * 2 / 5;
    $display("[%0.3f ns] bit 23 of the word time is set near ck_lane cycle %0d", $realtime, flip_cycle);

    // Wait with the lanes idle, mostly in one delay rather than a wake-up at every edge
    long_wait = 1'b1;
    #((flip_cycle - 12000 - lane_cycle) * period_ns - period_ns / 2.0);
    wait_until_cycle(flip_cycle - 12000);
    long_wait = 1'b0;

    // Align before bit 23 is set and deliver across it
    $display("[%0.3f ns] lanes carry their streams", $realtime);
    for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b1;
    tx_change_cycle = lane_cycle;
    wait_all_valid(acquire_cycles(spacing));
    check_port_registers(0, grid);
    if (lane_cycle > flip_cycle - 1000) fail("stimulus: the port aligned after bit 23 of the word time was set");
    wait_until_cycle(flip_cycle + 2000);

    // Drop every lane and align again
    $display("[%0.3f ns] every lane drops its signal after bit 23 is set", $realtime);
    drop_allowed[0] = 1'b1;
    for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b0;
    wait_cycles(24);
    if (seen_valid[0]) fail("port still valid 24 cycles after pma_signal_ok fell");
    for (int l = 0; l < LANES; l++) tx_signal[l] = 1'b1;
    tx_change_cycle = lane_cycle;
    wait_port_valid(0, acquire_cycles(spacing));
    check_port_registers(0, grid);
    wait_cycles(1000);
    expect_clean_counters("after bit 23 of the word time");
    check_status("time wrap");
  endtask

  // Register access types, reset values and responses
  task automatic run_registers();
    /*verilator no_inline_task*/
    logic [15:0] address;
    logic [1:0]  response;
    logic [31:0] data;
    logic [15:0] unmapped [10] = '{16'h0014, 16'h0018, 16'h001C, 16'h0084, 16'h0090, 16'h009C, 16'h00E0, 16'h00FC, 16'h0100, 16'hFFFC};
    logic [6:0]  illegal [9] = '{7'h02, 7'h04, 7'h08, 7'h10, 7'h20, 7'h40, 7'h0A, 7'h19, 7'h61};
    logic [6:0]  legal [8] = '{7'h01, 7'h03, 7'h05, 7'h07, 7'h0B, 7'h1F, 7'h7F, 7'h00};
    for (int l = 0; l < LANES; l++) tx_signal[l] = (8'hA5 >> l) & 1;
    start_run();

    // Reset values
    for (int a = 0; a < 16'h00E0; a += 4) begin
      address = 16'(a);
      if (register_kind(address) == REG_UNMAPPED) continue;
      if (address == ADDR_STATUS) read_expect(address, 32'h00A5_0000, "STATUS after reset");
      else read_expect(address, register_reset(address), "reset value");
    end

    // Unmapped addresses
    foreach (unmapped[u]) begin
      axi_read(unmapped[u], response, data);
      if (response != RESP_SLVERR || data != 0) fail($sformatf("read of unmapped %h: response %0d data %h", unmapped[u], response, data));
      write_expect(unmapped[u], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped");
    end

    // Read-only registers
    write_expect(ADDR_ID, 32'h0, 4'hF, RESP_SLVERR, "ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "STATUS");
    write_expect(ADDR_LOCKED, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "LOCKED");
    write_expect(ADDR_LANE_NUMBER + 16'd12, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "LANE_NUMBER[3]");
    write_expect(ADDR_DESKEW + 16'd20, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "DESKEW[5]");
    read_expect(ADDR_ID, ID_VALUE, "ID after write");
    read_expect(ADDR_LANE_NUMBER + 16'd12, 32'd0, "LANE_NUMBER[3] after write");
    read_expect(ADDR_DESKEW + 16'd20, 32'd0, "DESKEW[5] after write");

    // Scratch, strobes and ignored address bits
    write_expect(ADDR_SCRATCH, 32'hDEAD_BEEF, 4'hF, RESP_OKAY, "SCRATCH");
    read_expect(ADDR_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    write_expect(ADDR_SCRATCH, 32'h1122_3344, 4'b0101, RESP_OKAY, "SCRATCH bytes 0 and 2");
    read_expect(ADDR_SCRATCH, 32'hDE22_BE44, "SCRATCH after byte writes");
    write_expect(ADDR_SCRATCH, 32'h0, 4'b0000, RESP_OKAY, "SCRATCH without strobes");
    read_expect(ADDR_SCRATCH + 16'd3, 32'hDE22_BE44, "SCRATCH at byte address 7");
    write_expect(ADDR_SCRATCH + 16'd2, 32'h7654_3210, 4'hF, RESP_OKAY, "SCRATCH at byte address 6");
    read_expect(ADDR_SCRATCH, 32'h7654_3210, "SCRATCH");
    read_expect(ADDR_ID + 16'd1, ID_VALUE, "ID at byte address 1");

    // Leave the map unchanged on rejected values
    write_map(32'h07, 4'hF);
    foreach (illegal[v]) begin
      write_map({25'd0, illegal[v]}, 4'hF);
      read_expect(ADDR_MAP, 32'h07, "MAP after a rejected value");
    end
    foreach (legal[v]) begin
      write_map({25'd0, legal[v]} | 32'hFFFF_FF80, 4'hF);
      read_expect(ADDR_MAP, {25'd0, legal[v]}, "MAP");
    end
    write_map(32'h07, 4'hF);
    write_map(32'h0, 4'b0000);
    write_map(32'hFFFF_FF00, 4'b1110);
    read_expect(ADDR_MAP, 32'h07, "MAP after writes that keep byte 0");
    write_map(32'h02, 4'b0001);
    read_expect(ADDR_MAP, 32'h07, "MAP after a rejected byte write");

    // Check the spacing limit, unlisted bits and merged strobes
    for (int p = 0; p < LANES; p++) write_spacing(p, 200 + 17 * p);
    for (int p = 0; p < LANES; p++) read_expect(ADDR_SPACING + 16'(4 * p), 32'(200 + 17 * p), "SPACING");
    write_expect(ADDR_SPACING, 32'd159, 4'hF, RESP_SLVERR, "SPACING[0] below 160");
    read_expect(ADDR_SPACING, 32'd200, "SPACING[0] after a rejected value");
    write_expect(ADDR_SPACING, 32'd160, 4'hF, RESP_OKAY, "SPACING[0] at 160");
    read_expect(ADDR_SPACING, 32'd160, "SPACING[0]");
    write_expect(ADDR_SPACING + 16'd4, 32'hFFF0_00A0, 4'hF, RESP_OKAY, "SPACING[1] with unlisted bits");
    read_expect(ADDR_SPACING + 16'd4, 32'h0000_00A0, "SPACING[1]");
    write_expect(ADDR_SPACING + 16'd4, 32'hFFF0_009F, 4'hF, RESP_SLVERR, "SPACING[1] 159 with unlisted bits");
    write_expect(ADDR_SPACING + 16'd8, 32'h0000_1234, 4'hF, RESP_OKAY, "SPACING[2]");
    write_expect(ADDR_SPACING + 16'd8, 32'h0000_0000, 4'b0010, RESP_SLVERR, "SPACING[2] byte 1 cleared to 52");
    read_expect(ADDR_SPACING + 16'd8, 32'h0000_1234, "SPACING[2] after a rejected byte write");
    write_expect(ADDR_SPACING + 16'd8, 32'h0000_00FF, 4'b0001, RESP_OKAY, "SPACING[2] byte 0");
    write_expect(ADDR_SPACING + 16'd8, 32'h0FF5_0000, 4'b0100, RESP_OKAY, "SPACING[2] byte 2");
    read_expect(ADDR_SPACING + 16'd8, 32'h0005_12FF, "SPACING[2] after byte writes");

    // Counters clear on any write
    for (int l = 0; l < LANES; l++) begin
      write_expect(ADDR_BAD_MARKERS + 16'(4 * l), 32'h0, 4'hF, RESP_OKAY, "BAD_MARKERS");
      write_expect(ADDR_LOCK_LOSSES + 16'(4 * l), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "LOCK_LOSSES");
    end
    write_expect(ADDR_CANDIDATE_DROPS, 32'h1, 4'h1, RESP_OKAY, "CANDIDATE_DROPS");
    expect_clean_counters("after counter writes");

    // Raise a read and a write together and expect the write first
    begin
      int write_count;
      int read_count;
      write_count = write_responses;
      read_count = read_responses;
      fork
        axi_issue_write(ADDR_SCRATCH, 32'hA5A5_5A5A, 4'hF);
        axi_issue_read(ADDR_SCRATCH);
      join
      axi_wait_write(write_count, response);
      axi_wait_read(read_count, response, data);
      if (read_accept_sample <= write_accept_sample) fail("read taken before the write raised with it");
      if (data != 32'hA5A5_5A5A) fail($sformatf("read raised with a write returned %h", data));
    end
    check_status("registers");
  endtask

  // Run the test named on the command line
  initial begin : run
    initialize_bench();
    wait (settings_done);
    stream_seed = 17;
    for (int c = 0; c < test_name.len(); c++) stream_seed = stream_seed * 31 + int'(test_name[c]);
    $display("[%0.3f ns] test %s, ck_lane period %0.7f ns", $realtime, test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "breakout": run_breakout();
      "port_move": run_port_move();
      "resets": run_resets();
      "skew": run_skew();
      "robustness": run_robustness();
      "markers": run_markers();
      "fine_depth": run_fine_depth();
      "registers": run_registers();
      "context_pipeline": run_context_pipeline();
      "signal_pulse": run_signal_pulse();
      "map_bounce": run_map_bounce();
      "time_wrap": run_time_wrap();
      "reset_glitch": run_reset_glitch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin : watchdog
    longint limit;
    wait (settings_done);
    limit = (test_name == "time_wrap") ? TIME_WRAP_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    #(limit * period_ns);
    fail($sformatf("watchdog: run still going after %0d ck_lane cycles", limit));
    finish_run();
  end

  // Print the verdict as the last line
  task automatic finish_run();
    /*verilator no_inline_task*/
    for (int first = 0; first < LANES; first++) begin
      if (port_words[first] > 0 || port_rises[first] > 0) begin
        $display("port %0d: %0d words checked, valid rose %0d and fell %0d times", first, port_words[first], port_rises[first], port_falls[first]);
      end
    end
    if (latency_count > 0) $display("FIGURE latency_cycles %0d", latency_cycles);
    for (int first = 0; first < LANES; first++) close_watch(first);
    if (watches_armed > 0) begin
      $display("bounds: %0d ports watched, %0d release to LOCKED and %0d LOCKED to fec_valid windows judged, %0d of them within a read of the limit, %0d left open",
               watches_armed, lock_windows_judged, evaluation_windows_judged, windows_unsettled, windows_left);
      if (lock_windows_judged == 0 || evaluation_windows_judged == 0) fail("bounds: ports were watched, but no window of one bound was judged");
    end
    report_accept_delays();
    $display("%0d ck_lane cycles, %0d errors", lane_cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
