// Four-state model of the ASAP7 two-input OR cell
module OR2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule
