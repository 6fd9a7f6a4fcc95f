// ck_half side of the AXI bridge
module axi_bridge_half (
  input  logic        clock,
  input  logic        bridge_reset,
  input  logic        half_reset,
  input  logic        request,
  input  logic        register_error,
  input  logic [31:0] register_data,
  output logic        access,
  output logic        acknowledge,
  output logic        half_ready,
  output logic        response_error,
  output logic [31:0] response_data
);

  logic request_sync;

  sync_bit u_request_sync (
    .clock   (clock),
    .data_in (request),
    .data_out(request_sync)
  );

  // Serve a request only after seeing the request low since the last reset
  assign access = half_ready && request_sync && !acknowledge && !bridge_reset && !half_reset;

  // Reset on the lane reset too, so that the slave always sees this side go through its reset
  always_ff @(posedge clock) begin
    if (bridge_reset || half_reset) begin
      acknowledge <= 1'b0;
      half_ready <= 1'b0;
    end else begin
      if (!request_sync) begin
        half_ready <= 1'b1;
      end

      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the answer until the next access
  always_ff @(posedge clock) begin
    if (access) begin
      response_error <= register_error;
      response_data <= register_data;
    end
  end

endmodule
