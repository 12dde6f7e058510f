module esw_regfile_64x64 (
  input         write_clk,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
