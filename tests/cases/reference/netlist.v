module iwan_wpd (clk, scan_in, scan_out);
  input clk;
  input [15:0] scan_in;
  output [15:0] scan_out;
  assign scan_out = scan_in;
endmodule
