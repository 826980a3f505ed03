// 32 x 46 register file

module vlsq_rf32x46 (
  input logic clk,
  input logic read_enable,
  input logic [4:0] read_addr,
  output logic [45:0] read_data,
  input logic write_enable,
  input logic [4:0] write_addr,
  input logic [45:0] write_data
);

  fakeregfile_32x46 u_ram (
    .rdata_out(read_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(clk),
    .wdata_in(write_data),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wclk(clk),
    .wmask_in({46{1'b1}})
  );

endmodule
