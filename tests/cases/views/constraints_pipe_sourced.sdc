# Constraints case: a budget from a sourced file
create_clock -name clk -period 952 [get_ports clk]
source [file join [file dirname [info script]] constraints_pipe_budget.tcl]
set_input_delay -clock clk -max $budget [get_ports d]
set_output_delay -clock clk -max 179.60 [get_ports q]
set_load 10 [all_outputs]
