// 64 x 64 register file

module vlsq_rf64x64 (
  input logic clk,
  input logic read_enable,
  input logic [5:0] read_addr,
  output logic [63:0] read_data,
  input logic write_enable,
  input logic [5:0] write_addr,
  input logic [63:0] write_data
);

  fakeregfile_64x64 u_ram (
    .rdata_out(read_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(clk),
    .wdata_in(write_data),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wclk(clk),
    .wmask_in({64{1'b1}})
  );

endmodule
