// Prefix OR of 32 bits: below[i] is set when any bit under i is set.
// The five levels of two-input OR cells are instantiated, so that synthesis
// keeps the tree. Mapped from a behavioural form, the arbiter's prefix came
// out as a ripple chain of over 20 cells (trials N2 and N6).
module prefix_or (
  input  logic [31:0] value,
  output logic [31:0] below
);

  logic [31:0] level [6];

  assign level[0] = {value[30:0], 1'b0};

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    localparam int STEP = 1 << stage;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      if (bit_index >= STEP) begin : g_or
        OR2x2_ASAP7_75t_L u_or (
          .A(level[stage][bit_index]),
          .B(level[stage][bit_index - STEP]),
          .Y(level[stage + 1][bit_index])
        );
      end else begin : g_pass
        assign level[stage + 1][bit_index] = level[stage][bit_index];
      end
    end
  end

  assign below = level[5];

endmodule
