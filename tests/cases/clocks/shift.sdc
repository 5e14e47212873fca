# Clock tree case, shift mode
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name aclk -period 5000 [get_ports aclk]
create_clock -name sens_clk -period 20000 [get_ports sens_clk]
set clock_path_slew 200
set_max_transition -clock_path $clock_path_slew [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan on, which holds every gate's test enable at 1
set_case_analysis 1 [get_ports scan_en]
