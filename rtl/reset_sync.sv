// Reset synchronizer
module reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic release_in,
  input  logic scan_mode,
  output logic reset,
  output logic releasing,
  output logic released
);

  logic [1:0] async_stage;
  logic [1:0] plain_stage;

  // Assert at once, release through two stages
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], release_in};
    end
  end

  // Two plain stages make assertion synchronous as well
  always_ff @(posedge clock) begin
    plain_stage <= {plain_stage[0], async_stage[1]};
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

endmodule
