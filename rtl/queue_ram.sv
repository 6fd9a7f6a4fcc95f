// Candidate queue memory
module queue_ram (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read_enable),
    .wdata_in (write_data),
    .waddr_in (write_address),
    .wen_in   (write_enable),
    .wmask_in ({64{1'b1}}),
    .rclk     (clock),
    .wclk     (clock)
  );

endmodule
