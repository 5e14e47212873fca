module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire clknet_0_clk;
  wire net1;
  wire net2;
  wire n1;
  wire n3;
  wire q;
  BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx3_ASAP7_75t_SL input1 (.A(a), .Y(net1));
  INVx1_ASAP7_75t_SL _001_ (.A(net1), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(net2));
  SDFHx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q),
    .D(net2),
    .SE(1'b0),
    .SI(1'b0));
  SDFHx1_ASAP7_75t_R \u_core.idle$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(n3),
    .D(n3),
    .SE(1'b0),
    .SI(1'b0));
  INVx2_ASAP7_75t_R rebuffer1 (.A(q), .Y(y));
endmodule
