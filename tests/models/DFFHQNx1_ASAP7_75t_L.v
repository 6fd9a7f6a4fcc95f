// Four-state model of the ASAP7 flop with inverted output
module DFFHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
