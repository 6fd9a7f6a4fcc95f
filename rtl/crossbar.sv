// Output lane crossbar
module crossbar (
  input  logic [1599:0] lane_data,
  input  logic [39:0]   lane_mark,
  input  logic [23:0]   crossbar_select,
  output logic [1599:0] crossbar_data,
  output logic [39:0]   crossbar_mark
);

  // Select each data bit of an output lane from the same bit of all lanes
  for (genvar bit_index = 0; bit_index < 200; bit_index++) begin : g_data_slice
    logic [7:0] slice;

    for (genvar lane = 0; lane < 8; lane++) begin : g_gather
      assign slice[lane] = lane_data[200*lane+bit_index];
    end

    for (genvar output_lane = 0; output_lane < 8; output_lane++) begin : g_pick
      assign crossbar_data[200*output_lane+bit_index] = slice[crossbar_select[3*output_lane +: 3]];
    end
  end

  // Carry the marks of column 0 the same way
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_mark_slice
    logic [7:0] slice;

    for (genvar lane = 0; lane < 8; lane++) begin : g_gather
      assign slice[lane] = lane_mark[5*lane+bit_index];
    end

    for (genvar output_lane = 0; output_lane < 8; output_lane++) begin : g_pick
      assign crossbar_mark[5*output_lane+bit_index] = slice[crossbar_select[3*output_lane +: 3]];
    end
  end

endmodule
