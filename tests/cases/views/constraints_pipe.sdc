# Constraints case: the pipeline with plain budgets
create_clock -name clk -period 952 [get_ports clk]
set_input_delay -clock clk -max 580.40 [get_ports d]
set_input_delay -clock clk -min 200.40 [get_ports d]
set_output_delay -clock clk -max 179.60 [get_ports q]
set_output_delay -clock clk -min -200.40 [get_ports q]
set_load 10 [all_outputs]
