// Netlist case testbench
`timescale 1ns/1ps

module netlist_pipe_tb;
  logic clk = 1'b0;
  logic d = 1'b0;
  wire q;
  logic [1:0] sent = '0;
  real period_ns = 2.0;
  int errors = 0;

  pipe_case dut (.clk(clk), .d(d), .q(q));

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // Drive a pattern and compare the output two edges later
  initial begin
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      if (cycle >= 2 && q !== sent[1]) begin
        errors++;
        $display("cycle %0d: q %b, expected %b", cycle, q, sent[1]);
      end
      d = (cycle % 3 == 0) ^ (cycle % 7 == 1);
      sent = {sent[0], d};
    end
    $display("pipe: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
