// two clock gates of one enable, the second a copy of the first, each clocking one flop
module top(clk, en, se, d, q);
  input clk, en, se;
  input [1:0] d;
  output [1:0] q;
  wire g0, g1;
  ICGx1_ASAP7_75t_L \stage.u_gate.u_cell  (
    .GCLK(g0),
    .CLK(clk),
    .ENA(en),
    .SE(se)
  );
  ICGx1_ASAP7_75t_L \stage.u_gate.u_cell_copy1  (
    .GCLK(g1),
    .CLK(clk),
    .ENA(en),
    .SE(se)
  );
  DFFHQNx1_ASAP7_75t_L \q0$_DFF_P_  (
    .CLK(g0),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \q1$_DFF_P_  (
    .CLK(g1),
    .D(d[1]),
    .QN(q[1])
  );
endmodule
