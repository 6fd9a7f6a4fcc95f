// FEC bus output registers
module output_stage (
  input  logic          clock,
  input  logic [1599:0] crossbar_data,
  input  logic [39:0]   crossbar_mark,
  input  logic [7:0]    valid_next,
  output logic [1599:0] fec_data,
  output logic [7:0]    fec_marker,
  output logic [23:0]   fec_marker_pos
);

  logic [7:0] marker_next;
  logic [23:0] position_next;

  // Flag the marker start and encode its symbol index
  for (genvar output_lane = 0; output_lane < 8; output_lane++) begin : g_marker
    logic [4:0] mark;

    assign mark = crossbar_mark[5*output_lane +: 5];
    assign marker_next[output_lane] = valid_next[output_lane] & (|mark);
    assign position_next[3*output_lane] = valid_next[output_lane] & (mark[1] | mark[3]);
    assign position_next[3*output_lane+1] = valid_next[output_lane] & (mark[2] | mark[3]);
    assign position_next[3*output_lane+2] = valid_next[output_lane] & mark[4];
  end

  // Drive the pins straight from flops
  always_ff @(posedge clock) begin
    fec_data <= crossbar_data;
    fec_marker <= marker_next;
    fec_marker_pos <= position_next;
  end

endmodule
