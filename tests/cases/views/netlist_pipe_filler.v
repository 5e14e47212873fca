// Netlist case: the pipeline with a fill cell left in
module pipe_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage_n;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(stage_n));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(stage_n), .QN(q));
  FILLER_ASAP7_75t_R FILLER_0_12 ();
endmodule
