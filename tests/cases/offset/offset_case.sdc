# Offset case, functional mode
create_clock -name clk -period 952 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan off, which holds the always-on gate's enable at 1
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 380 [get_ports d]
set_input_delay -clock clk -min 40 [get_ports d]
set_output_delay -clock clk -max 380 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
