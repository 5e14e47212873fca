/* synthesized netlist of a small test block */
module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n3;
  wire q;
  DFFHQNx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
  DFFHQNx1_ASAP7_75t_R \u_core.idle$_DFF_P_  (.CLK(clk), .D(n3), .QN(n3));
  INVx1_ASAP7_75t_R _001_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R _002_ (.A(q), .Y(y));
endmodule
