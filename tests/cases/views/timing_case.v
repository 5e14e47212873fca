// Timing case: a registered input, a registered output behind a clock buffer, an input-to-output gate and one
// that only test mode opens
module timing_case (clk, test_mode, a, b, c, y, z, w);
  input clk;
  input test_mode;
  input a;
  input b;
  input c;
  output y;
  output z;
  output w;
  wire clk_buffered;
  wire a_n;
  wire first_n;
  wire second_n;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  INVx1_ASAP7_75t_R u_invert (.A(a), .Y(a_n));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_buffered), .D(a_n), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_buffered), .D(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_R u_out (.A(second_n), .Y(y));
  AND2x2_ASAP7_75t_R u_and (.A(b), .B(c), .Y(z));
  AND2x2_ASAP7_75t_R u_test (.A(test_mode), .B(b), .Y(w));
endmodule
