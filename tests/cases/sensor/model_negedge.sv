// Written by make_cases.py from views/tsense_model.sv: the model launches on the falling edge of CLK
// Thermal sensor behavioural model

module tsense (
  input  logic       CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] TRIM,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0] CODE,
  output logic       VALID
);

  // Start idle so that a four-state run sees known outputs
  logic [31:0] count = '0;
  logic [9:0]  code_held = '0;
  logic        valid_pulse = 1'b0;

  // Hold the conversion period at 32 sensor clocks or more
  int period;
  assign period = (tsense_stim::interval < 32) ? 32 : tsense_stim::interval;

  // Convert once a period, new code and valid on the same edge
  always_ff @(negedge CLK) begin
    if (count + 1 >= period) begin
      count <= '0;
      valid_pulse <= 1'b1;
      code_held <= tsense_stim::code;
    end else begin
      count <= count + 1;
      valid_pulse <= 1'b0;
    end
  end

  assign CODE = code_held;
  assign VALID = valid_pulse;

endmodule
