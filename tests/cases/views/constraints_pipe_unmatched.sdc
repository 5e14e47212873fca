# Constraints case: a port that the netlist does not have
create_clock -name clk -period 952 [get_ports clk]
set_input_delay -clock clk -max 580.40 [get_ports {d d_valid}]
set_output_delay -clock clk -max 179.60 [get_ports q]
set_load 10 [all_outputs]
