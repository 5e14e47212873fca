# Clock tree case, functional mode without a clock-path limit
create_clock -name clk -period 952 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
create_clock -name sens_clk -period 20000 [get_ports sens_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan off, which holds the always-on gates' enable at 1
set_case_analysis 0 [get_ports scan_en]
