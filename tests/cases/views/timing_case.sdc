# Timing case constraints
create_clock -name clk -period 400 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 10 [all_outputs]

# Functional mode holds test off.
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock clk -max 150 [get_ports {a b c}]
set_input_delay -clock clk -min 0 [get_ports {a b c}]
set_output_delay -clock clk -max 150 [get_ports {y z w}]
set_output_delay -clock clk -min 0 [get_ports {y z w}]
