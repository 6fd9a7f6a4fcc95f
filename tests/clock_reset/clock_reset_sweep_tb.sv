// Clock-reset sweep
`timescale 1ns/1fs
module clock_reset_sweep_tb #(
  parameter int STRETCH = -1
);

  // Timing and limits
  localparam real PERIOD = 0.9411765;
  localparam real TOLERANCE = 0.001;
  localparam int  RESET_EDGES = 3;
  localparam int  END_BOUND = 32;
  localparam int  SETTLE_CYCLES = 16;
  localparam int  STUCK_LIMIT = 1000;
  localparam int  SAMPLE_LIMIT = 256;
  localparam int  REPORT_LIMIT = 20;
  localparam real WATCHDOG = 2000000.0;

  // Check numbers
  localparam int CHECK_PERIOD = 0;
  localparam int CHECK_EDGES = 1;
  localparam int CHECK_RELEASE = 2;
  localparam int CHECK_END = 3;

  // Pins and outputs
  logic       ck_lane = 1'b0;
  logic       aclk = 1'b0;
  logic       lane_rst_n = 1'b0;
  logic       aresetn = 1'b0;
  int         stretch = -1;

  wire        clk_lane;
  wire        clk_half;
  wire        clk_quarter;
  wire        lane_reset;
  wire        half_reset;
  wire        quarter_reset;
  wire [1:0]  quarter_phase;
  wire        reference_clk_lane;
  wire        reference_lane_reset;
  wire        reference_half_reset;
  wire        reference_quarter_reset;

  // Device under test, at the RTL's own stretch unless the build gives one
  if (STRETCH < 0) begin : g_default
    clock_reset dut (
      .ck_lane      (ck_lane),
      .aclk         (aclk),
      .scan_clk     (1'b0),
      .scan_mode    (1'b0),
      .scan_en      (1'b0),
      .lane_rst_n   (lane_rst_n),
      .aresetn      (aresetn),
      .clk_lane     (clk_lane),
      .clk_half     (clk_half),
      .clk_quarter  (clk_quarter),
      .clk_axi      (),
      .lane_reset   (lane_reset),
      .half_reset   (half_reset),
      .quarter_reset(quarter_reset),
      .axi_reset    (),
      .bridge_reset (),
      .lane_reset_axi(),
      .half_phase   (),
      .quarter_phase(quarter_phase)
    );

    initial stretch = dut.LANE_RESET_STRETCH;
  end else begin : g_override
    clock_reset #(
      .LANE_RESET_STRETCH(STRETCH)
    ) dut (
      .ck_lane      (ck_lane),
      .aclk         (aclk),
      .scan_clk     (1'b0),
      .scan_mode    (1'b0),
      .scan_en      (1'b0),
      .lane_rst_n   (lane_rst_n),
      .aresetn      (aresetn),
      .clk_lane     (clk_lane),
      .clk_half     (clk_half),
      .clk_quarter  (clk_quarter),
      .clk_axi      (),
      .lane_reset   (lane_reset),
      .half_reset   (half_reset),
      .quarter_reset(quarter_reset),
      .axi_reset    (),
      .bridge_reset (),
      .lane_reset_axi(),
      .half_phase   (),
      .quarter_phase(quarter_phase)
    );

    initial stretch = dut.LANE_RESET_STRETCH;
  end

  // Reference without the stretch, on the same inputs
  clock_reset #(
    .LANE_RESET_STRETCH(0)
  ) reference (
    .ck_lane      (ck_lane),
    .aclk         (aclk),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .lane_rst_n   (lane_rst_n),
    .aresetn      (aresetn),
    .clk_lane     (reference_clk_lane),
    .clk_half     (),
    .clk_quarter  (),
    .clk_axi      (),
    .lane_reset   (reference_lane_reset),
    .half_reset   (reference_half_reset),
    .quarter_reset(reference_quarter_reset),
    .axi_reset    (),
    .bridge_reset (),
    .lane_reset_axi(),
    .half_phase   (),
    .quarter_phase()
  );

  // Clocks
  // Round each half period to the femtosecond, so that the period stays
  // within 1 fs of 0.9411765 ns; a 1 ps grid would make it 0.942 ns.
  always #(PERIOD / 2.0) ck_lane = !ck_lane;
  always #(PERIOD) aclk = !aclk;

  // Case state
  bit      monitor_on = 1'b0;
  bit      case_open = 1'b0;
  int      case_index = 0;
  string   case_label = "initial reset";
  int      case_flags = 0;
  int      failures = 0;
  realtime assert_time;
  realtime release_time;
  realtime reference_release_time;
  bit      lane_seen;
  bit      reference_seen;
  bit      half_seen;
  bit      quarter_seen;
  realtime half_samples[SAMPLE_LIMIT];
  realtime quarter_samples[SAMPLE_LIMIT];
  int      half_count;
  int      quarter_count;

  // Pick a string
  // Use an if, since Icarus pads a conditional between two string literals
  // to the longer one.
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  // Failure record, first few printed
  function automatic void note_failure(input int check, input string message);
    case_flags = case_flags | (1 << check);
    if (failures < REPORT_LIMIT) begin
      $display("clock-reset-sweep: FAIL case %0d (%s) at %0.4f ns: %s", case_index, case_label, $realtime, message);
    end else if (failures == REPORT_LIMIT) begin
      $display("clock-reset-sweep: further failures not printed");
    end
    failures = failures + 1;
  endfunction

  // Divided clock periods and pulses
  realtime half_rise = -1.0;
  realtime quarter_rise = -1.0;
  int      half_edges = 0;
  int      quarter_edges = 0;

  function automatic realtime divided_edge(input string name, input logic level, input int ratio, input realtime last_rise);
    divided_edge = last_rise;
    if (level !== 1'b0 && level !== 1'b1) begin
      note_failure(CHECK_PERIOD, $sformatf("%s unknown", name));
    end else if (level) begin
      if (ck_lane !== 1'b1) begin
        note_failure(CHECK_PERIOD, $sformatf("%s rose while ck_lane was low", name));
      end
      if (last_rise >= 0.0 && $realtime - last_rise < ratio * PERIOD - TOLERANCE) begin
        note_failure(CHECK_PERIOD, $sformatf("%s period %0.4f ns, shorter than %0d ck_lane periods",
                                             name, $realtime - last_rise, ratio));
      end
      divided_edge = $realtime;
    end else if (last_rise >= 0.0) begin
      if ($realtime - last_rise < PERIOD / 2.0 - TOLERANCE || $realtime - last_rise > PERIOD / 2.0 + TOLERANCE) begin
        note_failure(CHECK_PERIOD, $sformatf("%s high for %0.4f ns, not a whole ck_lane pulse",
                                             name, $realtime - last_rise));
      end
    end
  endfunction

  always @(clk_half) begin
    if (monitor_on) begin
      half_rise = divided_edge("clk_half", clk_half, 2, half_rise);
      half_edges = half_edges + (clk_half === 1'b1);
    end
  end

  always @(clk_quarter) begin
    if (monitor_on) begin
      quarter_rise = divided_edge("clk_quarter", clk_quarter, 4, quarter_rise);
      quarter_edges = quarter_edges + (clk_quarter === 1'b1);
    end
  end

  // Lane releases
  // Take the release as the first edge that samples the reset deasserted
  // after one that sampled it asserted, because the reset asserts two
  // cycles after the pin and the first edges still see it deasserted.
  always @(posedge clk_lane) begin
    if (case_open) begin
      if (lane_reset === 1'b1) begin
        lane_seen = 1'b1;
      end else if (lane_reset === 1'b0 && lane_seen && release_time < 0.0) begin
        release_time = $realtime;
      end
    end
  end

  always @(posedge reference_clk_lane) begin
    if (case_open) begin
      if (reference_lane_reset === 1'b1) begin
        reference_seen = 1'b1;
      end else if (reference_lane_reset === 1'b0 && reference_seen && reference_release_time < 0.0) begin
        reference_release_time = $realtime;
      end
    end
  end

  // Divided resets asserted in the episode
  always @(posedge half_reset) half_seen = half_seen || case_open;
  always @(posedge quarter_reset) quarter_seen = quarter_seen || case_open;

  // Divided resets sampled asserted
  always @(posedge clk_half) begin
    if (case_open && half_reset === 1'b1 && half_count < SAMPLE_LIMIT) begin
      half_samples[half_count] = $realtime;
      half_count = half_count + 1;
    end
  end

  always @(posedge clk_quarter) begin
    if (case_open && quarter_reset === 1'b1 && quarter_count < SAMPLE_LIMIT) begin
      quarter_samples[quarter_count] = $realtime;
      quarter_count = quarter_count + 1;
    end
  end

  // Resets outside an episode
  always @(posedge lane_reset or posedge half_reset or posedge quarter_reset) begin
    if (monitor_on && !case_open) begin
      note_failure(CHECK_END, $sformatf("reset asserted outside an episode (lane %b, half %b, quarter %b)",
                                        lane_reset, half_reset, quarter_reset));
    end
  end

  // Resets deasserted
  function automatic bit all_released();
    all_released = lane_reset === 1'b0 && half_reset === 1'b0 && quarter_reset === 1'b0;
  endfunction

  function automatic bit reference_released();
    reference_released = reference_lane_reset === 1'b0 && reference_half_reset === 1'b0
                         && reference_quarter_reset === 1'b0;
  endfunction

  // Episode over: each reset has asserted since the pin and is deasserted
  function automatic bit episode_ended();
    episode_ended = release_time >= 0.0 && half_seen && quarter_seen && all_released();
  endfunction

  // The reference serves for its ck_lane release alone. Without the stretch
  // a short pulse may end its lane reset between two ck_quarter edges, so
  // its divided resets need not assert.
  function automatic bit reference_ended();
    reference_ended = reference_release_time >= 0.0 && reference_released();
  endfunction

  // One pulse and its checks
  real latest_end = -1.0e9;
  int  fewest_half = SAMPLE_LIMIT;
  int  fewest_quarter = SAMPLE_LIMIT;
  bit  stuck = 1'b0;

  task automatic run_case(input real width, input int phase, input real offset);
    int  bound;
    int  half_before;
    int  quarter_before;
    bit  ended;
    real end_cycles;
    real longer;
    int  settled;

    // Open the case
    case_index = case_index + 1;
    case_label = $sformatf("width %0.3f ns, phase %0d, offset %0.3f ns", width, phase, offset);
    case_flags = 0;

    // Align to the phase and the offset
    do begin
      @(posedge ck_lane);
      #(offset);
    end while (quarter_phase !== phase[1:0]);

    // Clear the episode
    lane_seen = 1'b0;
    reference_seen = 1'b0;
    release_time = -1.0;
    reference_release_time = -1.0;
    half_seen = half_reset === 1'b1;
    quarter_seen = quarter_reset === 1'b1;
    half_count = 0;
    quarter_count = 0;
    assert_time = $realtime;
    case_open = 1'b1;

    // Pulse the pin
    lane_rst_n = 1'b0;
    #(width);
    lane_rst_n = 1'b1;

    // Wait for every reset to end, within the bound
    longer = width / PERIOD > stretch ? width / PERIOD : stretch;
    bound = $rtoi(longer) + 1 + END_BOUND;
    ended = 1'b0;
    while (!ended && $realtime - assert_time < bound * PERIOD) begin
      @(posedge ck_lane);
      ended = episode_ended() && reference_ended();
    end
    end_cycles = ($realtime - assert_time) / PERIOD;
    if (!ended) begin
      if (release_time < 0.0) begin
        note_failure(CHECK_END, $sformatf("lane_reset %s within %0d cycles",
                                          choose(lane_seen, "not released", "never asserted"), bound));
      end else if (!episode_ended()) begin
        note_failure(CHECK_END, $sformatf("reset episode not over %0d cycles after the pin (lane %b, half %b%s, quarter %b%s)",
                                          bound, lane_reset, half_reset, choose(half_seen, "", " never asserted"),
                                          quarter_reset, choose(quarter_seen, "", " never asserted")));
      end else begin
        note_failure(CHECK_RELEASE, "the reference's reset episode did not end");
      end

      // Wait longer, so that a late end still lets the sweep go on
      while (!ended && $realtime - assert_time < (bound + STUCK_LIMIT) * PERIOD) begin
        @(posedge ck_lane);
        ended = episode_ended() && reference_ended();
      end
      stuck = !ended;
    end else if (end_cycles - longer > latest_end) begin
      latest_end = end_cycles - longer;
    end
    case_open = 1'b0;

    // Divided resets at three or more of their own edges before the release
    if (release_time >= 0.0) begin
      half_before = 0;
      quarter_before = 0;
      for (int index = 0; index < half_count; index++) begin
        if (half_samples[index] < release_time - TOLERANCE) begin
          half_before = half_before + 1;
        end
      end
      for (int index = 0; index < quarter_count; index++) begin
        if (quarter_samples[index] < release_time - TOLERANCE) begin
          quarter_before = quarter_before + 1;
        end
      end
      fewest_half = half_before < fewest_half ? half_before : fewest_half;
      fewest_quarter = quarter_before < fewest_quarter ? quarter_before : fewest_quarter;
      if (half_before < RESET_EDGES) begin
        note_failure(CHECK_EDGES, $sformatf("half_reset sampled asserted at %0d clk_half edges before the ck_lane release, %0d needed",
                                            half_before, RESET_EDGES));
      end
      if (quarter_before < RESET_EDGES) begin
        note_failure(CHECK_EDGES, $sformatf("quarter_reset sampled asserted at %0d clk_quarter edges before the ck_lane release, %0d needed",
                                            quarter_before, RESET_EDGES));
      end
    end

    // Release of a long pulse as without the stretch
    if (width > stretch * PERIOD && release_time >= 0.0 && reference_release_time >= 0.0) begin
      if (release_time > reference_release_time + TOLERANCE || release_time < reference_release_time - TOLERANCE) begin
        note_failure(CHECK_RELEASE, $sformatf("ck_lane release %0.1f cycles after the release without the stretch",
                                              (release_time - reference_release_time) / PERIOD));
      end
    end

    // Settle, with every reset staying deasserted
    settled = 0;
    for (int cycle = 0; cycle < STUCK_LIMIT && settled < SETTLE_CYCLES && !stuck; cycle++) begin
      @(posedge ck_lane);
      settled = settled + 1;
      if (!all_released() || !reference_released()) begin
        if ((case_flags & (1 << CHECK_END)) == 0) begin
          note_failure(CHECK_END, $sformatf("reset asserted again after the episode (lane %b, half %b, quarter %b; without the stretch %b, %b, %b)",
                                            lane_reset, half_reset, quarter_reset,
                                            reference_lane_reset, reference_half_reset, reference_quarter_reset));
        end
        settled = -1;
      end
    end
    stuck = stuck || settled < SETTLE_CYCLES;
  endtask

  // Pulse widths in ns: absolute, whole and half cycles, and around the stretch
  real widths[$];

  task automatic add_width(input real width);
    bit known;
    known = width <= 0.0;
    foreach (widths[index]) begin
      known = known || (widths[index] > width - 1.0e-6 && widths[index] < width + 1.0e-6);
    end
    if (!known) begin
      widths.push_back(width);
    end
  endtask

  task automatic sort_widths();
    real swap;
    for (int outer = 0; outer < widths.size(); outer++) begin
      for (int inner = 0; inner + 1 < widths.size() - outer; inner++) begin
        if (widths[inner] > widths[inner + 1]) begin
          swap = widths[inner];
          widths[inner] = widths[inner + 1];
          widths[inner + 1] = swap;
        end
      end
    end
  endtask

  // Offsets after the ck_lane rising edge, in parts of a period. Keep each
  // pulse end off a rising edge too, since a pin change on a clock edge is
  // a race in the simulator and not a case of the design.
  real offsets[$];

  int  cases_run = 0;
  int  cases_failed = 0;
  int  check_failed[4];

  initial begin
    int    width_failed;
    int    width_cases;
    string longer_note;
    string default_note;

    // Initial reset of both pins
    #(40 * PERIOD);
    aresetn = 1'b1;
    lane_rst_n = 1'b1;
    default_note = choose(STRETCH < 0, " (the RTL's default)", "");
    $display("clock-reset-sweep: LANE_RESET_STRETCH %0d%s, ck_lane period %0.7f ns",
             stretch, default_note, PERIOD);

    // Wait for the first release, then watch the divided clocks
    for (int cycle = 0; cycle < 200 && !(all_released() && reference_released()); cycle++) begin
      @(posedge ck_lane);
    end
    if (!(all_released() && reference_released())) begin
      $display("clock-reset-sweep: the initial reset did not end (lane %b, half %b, quarter %b)",
               lane_reset, half_reset, quarter_reset);
      $display("CLOCK-RESET-SWEEP FAIL");
      $finish;
    end
    repeat (SETTLE_CYCLES) @(posedge ck_lane);
    monitor_on = 1'b1;

    // Build the offset and width lists
    offsets.push_back(0.02);
    offsets.push_back(0.25);
    offsets.push_back(0.49);
    offsets.push_back(0.55);
    offsets.push_back(0.75);
    offsets.push_back(0.98);
    add_width(0.15);
    add_width(0.3);
    add_width(0.6);
    for (int half_cycles = 1; half_cycles <= 5; half_cycles += 2) begin
      add_width(half_cycles * PERIOD / 2.0);
    end
    for (int cycles = 1; cycles <= 20; cycles++) begin
      if (cycles <= 8 || cycles >= 14 || cycles % 2 == 0) begin
        add_width(cycles * PERIOD);
      end
    end
    for (int half_cycles = -3; half_cycles <= 4; half_cycles++) begin
      add_width((stretch + half_cycles / 2.0) * PERIOD);
    end
    sort_widths();
    $display("clock-reset-sweep: %0d widths from %0.3f to %0.3f ns, 4 phases, %0d offsets",
             widths.size(), widths[0], widths[widths.size() - 1], offsets.size());

    // Sweep every width at every phase and offset
    for (int width_index = 0; width_index < widths.size() && !stuck; width_index++) begin
      width_cases = 0;
      width_failed = 0;
      for (int phase = 0; phase < 4 && !stuck; phase++) begin
        foreach (offsets[offset_index]) begin
          if (!stuck) begin
            run_case(widths[width_index], phase, offsets[offset_index] * PERIOD);
            cases_run = cases_run + 1;
            width_cases = width_cases + 1;
            if (case_flags != 0) begin
              cases_failed = cases_failed + 1;
              width_failed = width_failed + 1;
              for (int check = 0; check < 4; check++) begin
                if (case_flags & (1 << check)) begin
                  check_failed[check] = check_failed[check] + 1;
                end
              end
            end
          end
        end
      end
      longer_note = choose(widths[width_index] > stretch * PERIOD, ", longer than the stretch", "");
      $display("clock-reset-sweep: width %0.3f ns (%0.2f cycles)%s: %0d cases, %0d failed",
               widths[width_index], widths[width_index] / PERIOD, longer_note, width_cases, width_failed);
      if (stuck) begin
        $display("clock-reset-sweep: a reset did not end, so the sweep stops here");
      end
    end

    // Summary
    $display("clock-reset-sweep: failed cases by check: divided periods %0d, divided resets %0d, release as without the stretch %0d, episode end %0d",
             check_failed[CHECK_PERIOD], check_failed[CHECK_EDGES], check_failed[CHECK_RELEASE], check_failed[CHECK_END]);
    $display("clock-reset-sweep: %0d clk_half and %0d clk_quarter rising edges checked", half_edges, quarter_edges);
    $display("clock-reset-sweep: fewest edges with the divided reset asserted before a ck_lane release: clk_half %0d, clk_quarter %0d",
             fewest_half, fewest_quarter);
    if (latest_end > -1.0e9) begin
      $display("clock-reset-sweep: latest end of an episode %0.1f cycles after the longer of the pulse and the stretch (bound %0d)",
               latest_end, END_BOUND + 1);
    end
    $display("clock-reset-sweep: %0d cases run, %0d failed", cases_run, cases_failed);
    // Count a failure outside any case too, such as one before the first
    if (cases_run > 0 && cases_failed == 0 && failures == 0 && !stuck) begin
      $display("CLOCK-RESET-SWEEP PASS");
    end else begin
      $display("CLOCK-RESET-SWEEP FAIL");
    end
    $finish;
  end

  // Time-out
  initial begin
    #(WATCHDOG);
    $display("clock-reset-sweep: time-out after %0.0f ns", WATCHDOG);
    $display("CLOCK-RESET-SWEEP FAIL");
    $finish;
  end

endmodule
