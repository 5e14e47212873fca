// Netlist case: the second flop takes the input instead of the first flop's output
module pipe_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage_n;
  wire d_n;

  INVx1_ASAP7_75t_R u_invert (.A(d), .Y(d_n));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(d_n), .QN(q));
endmodule
