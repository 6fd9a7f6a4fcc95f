// A local copy of half_phase: one flop, registered from the low bit of the
// next phase as half_phase itself is. The flop is instantiated, so that
// synthesis does not merge the copies back into one register. With a
// single register, the buffer tree over its 526 loads across the lane side
// ate up to 58 ps of the ck_lane period (trial N7).
module phase_copy (
  input  logic clock,
  input  logic phase_next_odd,
  output logic half_phase
);

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clock),
    .D  (phase_next_odd),
    .QN (half_phase)
  );

endmodule
