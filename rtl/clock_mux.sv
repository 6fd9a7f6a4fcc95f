// Clock mux for test
module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock
);

  logic select_functional;

  // Kit cells with fixed names, so that the constraints can define the
  // divided clocks on this output whatever synthesis and the tree do around it
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select_test),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(functional_clock),
    .A2(select_functional),
    .B1(test_clock),
    .B2(select_test),
    .Y (clock)
  );

endmodule
