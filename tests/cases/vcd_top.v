module pair (
  input        clk,
  input  [1:0] data_in,
  output       data_out
);
endmodule
