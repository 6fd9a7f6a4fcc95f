// Reset synchronizer
// STRETCH, when 2 or more, holds the reset for at least that many cycles
// after the pin asserts, however short the pulse. A pulse longer than that
// releases as it would without the stretch.
module reset_sync #(
  parameter int STRETCH = 0,
  parameter bit DERIVED_CLOCK = 0
) (
  input  logic clock,
  input  logic async_reset_n,
  input  logic release_in,
  input  logic master_reset,
  input  logic scan_mode,
  output logic reset,
  output logic releasing,
  output logic released
);

  // Clock gated from the master's clock
  // Retime the master's synchronous reset in one plain stage. The two clocks
  // share their edges, so the stage needs no second one. The master's reset
  // must last a period of this clock or more, which the lane stretch gives.
  if (DERIVED_CLOCK) begin : g_derived
    logic follow_stage;

    always_ff @(posedge clock) begin
      follow_stage <= !master_reset;
    end

    // In test mode the pin drives the reset directly
    assign reset = scan_mode ? !async_reset_n : !follow_stage;

    // Last cycle of the reset
    assign releasing = !follow_stage && !master_reset;

    // Release flag for the next domain's synchronizer. It clears with the
    // pin and sets in the cycle the reset releases. Its input, the master's
    // flag, clears with the same pin, so it is low when the pin releases.
    always_ff @(posedge clock or negedge async_reset_n) begin
      if (!async_reset_n) begin
        released <= 1'b0;
      end else begin
        released <= release_in;
      end
    end
  end else begin : g_synchronized
    logic [1:0] async_stage;
    logic [1:0] plain_stage;
    logic       stretch_done;

    // Assert at once, release through two stages
    always_ff @(posedge clock or negedge async_reset_n) begin
      if (!async_reset_n) begin
        async_stage <= 2'b00;
      end else begin
        async_stage <= {async_stage[0], release_in};
      end
    end

    // Stretch: a flag set by the asserted async stage and a thermometer count
    // that fills while the flag is set. The reset may release once the count
    // is full. A long pulse fills the count before the async stages release,
    // so it releases as without the stretch, and a long pulse at power-up
    // gives both defined values in a four-state simulation.
    if (STRETCH >= 2) begin : g_stretch
      logic               active;
      logic [STRETCH-1:0] count;

      always_ff @(posedge clock) begin
        if (!async_stage[1]) begin
          active <= 1'b1;
        end else if (count[STRETCH-1]) begin
          active <= 1'b0;
        end
        count <= active ? {count[STRETCH-2:0], 1'b1} : '0;
      end

      assign stretch_done = !active || count[STRETCH-1];
    end else begin : g_no_stretch
      assign stretch_done = 1'b1;
    end

    // Two plain stages make assertion synchronous as well
    always_ff @(posedge clock) begin
      plain_stage <= {plain_stage[0], async_stage[1] && stretch_done};
    end

    // In test mode the pin drives the reset directly
    assign reset = scan_mode ? !async_reset_n : !plain_stage[1];

    // Last cycle of the reset, from the plain stages alone, so that no path
    // runs from the pin to its loads when the pin bypasses the synchronizer
    assign releasing = plain_stage[0] && !plain_stage[1];

    // Release flag for the next domain's synchronizer. It clears with the pin,
    // before the plain stages pass the reset on, and sets in the cycle the reset
    // releases, so that a pulse of any length reaches the next domain as one
    // episode that ends after this one.
    always_ff @(posedge clock or negedge async_reset_n) begin
      if (!async_reset_n) begin
        released <= 1'b0;
      end else begin
        released <= plain_stage[0] && async_stage[1];
      end
    end
  end

endmodule
