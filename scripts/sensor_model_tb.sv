// Sensor model bench

`timescale 1ns/1ps

module sensor_model_tb;

  import tsense_stim::*;

  logic       CLK = 1'b0;
  logic [7:0] TRIM = 8'h80;
  wire  [9:0] CODE;
  wire        VALID;

  tsense dut (
    .CLK(CLK),
    .TRIM(TRIM),
    .CODE(CODE),
    .VALID(VALID)
  );

  // Sensor clock period, clock-to-output limit and conversion spacing, written by the check
  `include "sensor_model_figures.svh"

  realtime last_rise = -1.0;
  int      edges = 0;
  int      failures = 0;
  int      conversions = 0;
  int      last_conversion = -1;
  int      shortest = 0;
  int      valid_run = 0;
  logic [9:0] sampled_code;
  logic [9:0] expected_code;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("sensor model: %s at %0.1f ns", message, $realtime);
    end
  endtask

  // Run the sensor clock, noting each rising edge before it happens
  initial begin
    #(PERIOD_NS / 2);
    forever begin
      last_rise = $realtime;
      edges++;
      expected_code = code;
      CLK = 1'b1;
      #(PERIOD_NS / 2);
      CLK = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // Outputs may change only within the clock-to-output time after a rising edge
  always @(CODE or VALID) begin
    if ($realtime > 0) begin
      if (last_rise < 0 || $realtime - last_rise > MAX_DELAY_NS) begin
        fail($sformatf("outputs changed %0.3f ns after the last rising edge of CLK", $realtime - last_rise));
      end
    end
  end

  // Sample in mid-cycle: one-cycle VALID, CODE changes only with VALID, the stimulus code, spacing
  always @(negedge CLK) begin
    if ($isunknown(VALID) || $isunknown(CODE)) begin
      fail("unknown output");
    end
    if (VALID) begin
      valid_run++;
      if (valid_run > 1) begin
        fail("VALID high for more than one CLK cycle");
      end
      if (CODE !== expected_code) begin
        fail($sformatf("CODE %0d differs from the stimulus code %0d", CODE, expected_code));
      end
      if (valid_run == 1) begin
        if (last_conversion >= 0 && (shortest == 0 || edges - last_conversion < shortest)) begin
          shortest = edges - last_conversion;
        end
        if (last_conversion >= 0 && edges - last_conversion < MIN_INTERVAL) begin
          fail($sformatf("conversions %0d CLK cycles apart", edges - last_conversion));
        end
        last_conversion = edges;
        conversions++;
      end
    end else begin
      valid_run = 0;
      if (edges > 1 && CODE !== sampled_code) begin
        fail("CODE changed without VALID");
      end
    end
    sampled_code = CODE;
  end

  // Convert at a long interval, then ask for one below the minimum, then change TRIM
  initial begin
    interval = MIN_INTERVAL + 8;
    code = 10'd100;
    repeat (4) begin
      repeat (MIN_INTERVAL + 8) @(negedge CLK);
      code = code + 10'd37;
    end
    interval = 4;
    repeat (4) begin
      repeat (MIN_INTERVAL / 2) @(negedge CLK);
      code = code ^ 10'h2aa;
    end
    TRIM = 8'h3c;
    repeat (3 * MIN_INTERVAL) @(negedge CLK);

    if (conversions < 6) begin
      fail($sformatf("only %0d conversions in %0d CLK cycles", conversions, edges));
    end
    if (failures == 0) begin
      $display("SENSOR MODEL PASS: %0d conversions in %0d CLK cycles, at least %0d cycles apart",
               conversions, edges, shortest);
    end else begin
      $display("SENSOR MODEL FAIL: %0d faults", failures);
      $error("sensor model faults");
    end
    $finish;
  end

endmodule
