// Reset synchronizer
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // Sample the pin in both directions
  // The stages have no asynchronous clear, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Take the first stage alone in test mode
  // A bypass straight from the pin would reach the handshake outputs without a register.
  assign rst = test_mode ? ~stage[0] : ~stage[1];

endmodule
