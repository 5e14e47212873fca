// Netlist case: a scan flop behind an always-on gate and one behind a gate with a live enable
module gates_case (clk, scan_en, enable, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input enable;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire always_enable;
  wire clk_always;
  wire clk_live;
  wire stage_n;

  INVx1_ASAP7_75t_R u_always_enable (.A(scan_en), .Y(always_enable));
  ICGx1_ASAP7_75t_R u_cg_always (.CLK(clk), .ENA(always_enable), .SE(scan_en), .GCLK(clk_always));
  ICGx1_ASAP7_75t_R u_cg_live (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(clk_live));
  SDFHx1_ASAP7_75t_R u_always (.CLK(clk_always), .D(d), .SE(scan_en), .SI(scan_in), .QN(stage_n));
  SDFHx1_ASAP7_75t_R u_live (.CLK(clk_live), .D(stage_n), .SE(scan_en), .SI(stage_n), .QN(q));
  assign scan_out = q;
endmodule
