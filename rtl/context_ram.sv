// Context memory
module context_ram (
  input  logic        clock,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (1'b1),
    .wdata_in (write_data),
    .waddr_in (write_address),
    .wen_in   (write_enable),
    .wmask_in ({46{1'b1}}),
    .rclk     (clock),
    .wclk     (clock)
  );

endmodule
