// Port alignment subsystem
module port_align #(
  parameter int FINE_DEPTH = 6
) (
  input  logic          clk_half,
  input  logic          clk_axi,
  input  logic          half_reset,
  input  logic          bridge_reset,
  input  logic          axi_reset,
  input  logic          lane_reset_axi,
  input  logic          scan_en,
  input  logic [1599:0] deskew_data,
  input  logic [159:0]  deskew_mark,
  input  logic [31:0]   ctx_locked,
  input  logic [159:0]  ctx_lane_number,
  input  logic [767:0]  ctx_marker_time,
  input  logic [7:0]    lane_signal_ok,
  input  logic [6:0]    candidate_drop_count,
  input  logic [15:0]   bad_marker_count,
  input  logic [15:0]   lock_loss_count,
  output logic [47:0]   lane_coarse_delay,
  output logic [159:0]  lane_spacing,
  output logic [7:0]    lane_relock,
  output logic [1599:0] fec_data,
  output logic [7:0]    fec_valid,
  output logic [23:0]   fec_port,
  output logic [7:0]    fec_marker,
  output logic [23:0]   fec_marker_pos,
  output logic [7:0]    link_up,
  output logic [7:0]    link_fault,
  input  logic [15:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [15:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rvalid,
  input  logic          axi_rready
);

  logic [1599:0] lane_data;
  logic [39:0] lane_mark;
  logic [1599:0] crossbar_data;
  logic [39:0] crossbar_mark;
  logic [127:0] fine_delay;
  logic [15:0] rotation;
  logic [23:0] crossbar_select;
  logic [7:0] valid_next;

  logic [6:0] map;
  logic map_write;
  logic [6:0] map_write_value;
  logic spacing_write;
  logic [159:0] spacing;
  logic [31:0] locked;
  logic [7:0] signal_ok;

  logic request;
  logic access;
  logic access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  logic register_error;
  logic [31:0] register_data;
  logic acknowledge;
  logic half_ready;
  logic response_error;
  logic [31:0] response_data;

  // Fine deskew and rotation per lane
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    fine_deskew #(
      .FINE_DEPTH(FINE_DEPTH)
    ) u_fine_deskew (
      .clock      (clk_half),
      .deskew_data(deskew_data[200*lane +: 200]),
      .deskew_mark(deskew_mark[20*lane +: 20]),
      .fine_delay (fine_delay[16*lane +: 16]),
      .rotation   (rotation[2*lane +: 2]),
      .lane_data  (lane_data[200*lane +: 200]),
      .lane_mark  (lane_mark[5*lane +: 5])
    );
  end

  // Crossbar into the output registers
  crossbar u_crossbar (
    .lane_data    (lane_data),
    .lane_mark    (lane_mark),
    .crossbar_select  (crossbar_select),
    .crossbar_data(crossbar_data),
    .crossbar_mark(crossbar_mark)
  );

  output_stage u_output_stage (
    .clock         (clk_half),
    .crossbar_data (crossbar_data),
    .crossbar_mark (crossbar_mark),
    .valid_next    (valid_next),
    .fec_data      (fec_data),
    .fec_marker    (fec_marker),
    .fec_marker_pos(fec_marker_pos)
  );

  // Ports, moves and deskew settings
  port_manager #(
    .FINE_DEPTH(FINE_DEPTH)
  ) u_port_manager (
    .clock            (clk_half),
    .reset            (half_reset),
    .scan_en          (scan_en),
    .ctx_locked       (ctx_locked),
    .ctx_lane_number  (ctx_lane_number),
    .ctx_marker_time  (ctx_marker_time),
    .lane_signal_ok   (lane_signal_ok),
    .spacing          (spacing),
    .spacing_write    (spacing_write),
    .map_write        (map_write),
    .map_write_value  (map_write_value),
    .map              (map),
    .locked           (locked),
    .signal_ok        (signal_ok),
    .lane_coarse_delay(lane_coarse_delay),
    .lane_spacing     (lane_spacing),
    .lane_relock      (lane_relock),
    .fine_delay       (fine_delay),
    .rotation         (rotation),
    .crossbar_select      (crossbar_select),
    .valid_next       (valid_next),
    .fec_valid        (fec_valid),
    .fec_port         (fec_port),
    .link_up          (link_up),
    .link_fault       (link_fault)
  );

  // Registers and counters
  register_block u_register_block (
    .clock               (clk_half),
    .reset               (half_reset),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_strobe       (access_strobe),
    .candidate_drop_count(candidate_drop_count),
    .bad_marker_count    (bad_marker_count),
    .lock_loss_count     (lock_loss_count),
    .map                 (map),
    .link_up             (link_up),
    .link_fault          (link_fault),
    .signal_ok           (signal_ok),
    .locked              (locked),
    .ctx_lane_number     (ctx_lane_number),
    .lane_coarse_delay   (lane_coarse_delay),
    .rotation            (rotation),
    .fine_delay          (fine_delay),
    .response_error      (register_error),
    .response_data       (register_data),
    .map_write           (map_write),
    .map_write_value     (map_write_value),
    .spacing_write       (spacing_write),
    .spacing             (spacing)
  );

  // AXI bridge
  axi_bridge_half u_axi_bridge_half (
    .clock         (clk_half),
    .bridge_reset  (bridge_reset),
    .half_reset    (half_reset),
    .request       (request),
    .register_error(register_error),
    .register_data (register_data),
    .access        (access),
    .acknowledge   (acknowledge),
    .half_ready    (half_ready),
    .response_error(response_error),
    .response_data (response_data)
  );

  axi_slave u_axi_slave (
    .clock         (clk_axi),
    .axi_reset     (axi_reset),
    .lane_reset_axi(lane_reset_axi),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .acknowledge   (acknowledge),
    .half_ready    (half_ready),
    .response_error(response_error),
    .response_data (response_data),
    .request       (request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .access_strobe (access_strobe)
  );

endmodule
