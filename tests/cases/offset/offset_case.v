// Offset case: a register on clk feeds one on aclk behind an always-on gate, which feeds one on clk again
module offset_case (clk, aclk, scan_en, d, q);
  input clk;
  input aclk;
  input scan_en;
  input d;
  output q;
  wire always_enable;
  wire axi_clock;
  wire core_q;
  wire csr_q;
  wire core_back;

  INVx1_ASAP7_75t_R u_scan_invert (.A(scan_en), .Y(always_enable));
  ICGx1_ASAP7_75t_R u_cg_axi (.CLK(aclk), .ENA(always_enable), .SE(scan_en), .GCLK(axi_clock));
  SDFHx1_ASAP7_75t_R u_core_launch (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(core_q));
  SDFHx1_ASAP7_75t_R u_csr (.CLK(axi_clock), .D(core_q), .SE(scan_en), .SI(core_q), .QN(csr_q));
  SDFHx1_ASAP7_75t_R u_core_capture (.CLK(clk), .D(csr_q), .SE(scan_en), .SI(csr_q), .QN(core_back));
  BUFx2_ASAP7_75t_R u_out (.A(core_back), .Y(q));
endmodule
