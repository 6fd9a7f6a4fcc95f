// AXI4-Lite slave on aclk
module axi_slave (
  input  logic        clock,
  input  logic        axi_reset,
  input  logic        lane_reset_axi,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        acknowledge,
  input  logic        half_ready,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        request,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe
);

  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    WAIT,
    RESPOND
  } slave_state_t;

  slave_state_t state;
  logic acknowledge_sync;
  logic ready_sync;
  logic reset_episode;
  logic start_ok;
  logic write_offer;
  logic read_offer;
  logic write_ready;
  logic read_ready;
  logic write_valid;
  logic read_valid;
  logic error;
  logic [1:0] accepted_recently;

  sync_bit u_acknowledge_sync (
    .clock   (clock),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  sync_bit u_ready_sync (
    .clock   (clock),
    .data_in (half_ready),
    .data_out(ready_sync)
  );

  assign reset_episode = axi_reset || lane_reset_axi;

  assign start_ok = ready_sync && !acknowledge_sync && !reset_episode;

  // Take one access at a time, writes first
  always_ff @(posedge clock) begin
    if (axi_reset) begin
      state <= IDLE;
      write_offer <= 1'b0;
      read_offer <= 1'b0;
      request <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      axi_rdata <= '0;
      error <= 1'b0;
      accepted_recently <= 2'b00;
    end else begin
      // Age the accept while no lane reset is seen
      if (!lane_reset_axi) begin
        accepted_recently <= {1'b0, accepted_recently[1]};
      end

      case (state)
        IDLE: begin
          if (start_ok && axi_awvalid && axi_wvalid) begin
            write_offer <= 1'b1;
            state <= OFFER;
          end else if (start_ok && axi_arvalid) begin
            read_offer <= 1'b1;
            state <= OFFER;
          end
        end
        OFFER: begin
          write_offer <= 1'b0;
          read_offer <= 1'b0;
          state <= IDLE;

          if ((write_ready && axi_awvalid && axi_wvalid) || (read_ready && axi_arvalid)) begin
            request <= 1'b1;
            accepted_recently <= 2'b11;
            state <= WAIT;
          end
        end
        WAIT: begin
          // The lane reset reaches the slave two aclk edges after the pin falls.
          // One seen in the first two cycles after the accept fell before it, so
          // the access can have been raised after a short pulse. Hold such an
          // access through the reset and serve it afterwards. An older access
          // was accepted before the pin fell and ends with SLVERR.
          if (lane_reset_axi && !accepted_recently[0]) begin
            request <= 1'b0;
            error <= 1'b1;
            axi_rdata <= '0;
            write_valid <= access_write;
            read_valid <= !access_write;
            state <= RESPOND;
          end else if (lane_reset_axi) begin
            request <= 1'b0;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            error <= response_error;
            axi_rdata <= access_write ? 32'd0 : response_data;
            write_valid <= access_write;
            read_valid <= !access_write;
            state <= RESPOND;
          end else if (!ready_sync) begin
            // A ready left over from before a reset of the ck_half side let the
            // request in, and that reset dropped it. Withdraw the request, so
            // that the ready returns, and raise it again below.
            request <= 1'b0;
          end else if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        default: begin
          if ((write_valid && axi_bready) || (read_valid && axi_rready)) begin
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the access for the ck_half side
  always_ff @(posedge clock) begin
    if ((state == OFFER) && write_ready) begin
      access_write <= 1'b1;
      access_address <= axi_awaddr[15:2];
      access_data <= axi_wdata;
      access_strobe <= axi_wstrb;
    end else if ((state == OFFER) && read_ready) begin
      access_write <= 1'b0;
      access_address <= axi_araddr[15:2];
    end
  end

  // Keep every ready and response low in the cycle a reset is first seen
  assign write_ready = write_offer && !lane_reset_axi && !axi_reset;
  assign read_ready = read_offer && !lane_reset_axi && !axi_reset;
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;
  assign axi_bvalid = write_valid && !axi_reset;
  assign axi_rvalid = read_valid && !axi_reset;
  assign axi_bresp = {error, 1'b0};
  assign axi_rresp = {error, 1'b0};

endmodule
