# Iwan-WPD constraints

# Times in ps, capacitance in fF
if {![info exists mode]} {
    set mode flow
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 5000 [get_ports clk]
    create_clock -name aclk -period 5000 [get_ports aclk]
} else {
    create_clock -name clk -period 952 [get_ports clk]

    # aclk is clk divided by two outside the block and rises with every other clk edge at the pins, so the
    # CSR paths between the two domains are ordinary timed paths.
    create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
}
create_clock -name sens_clk -period 20000 [get_ports sens_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path transition
# The SS limit is the 60 ps allowed at a register or macro clock pin at TT times the smallest ratio of SS to TT
# slew that the tree's own pins show (1.13, at a macro clock pin at the end of its stub).
set clock_path_slew 67
set_max_transition -clock_path $clock_path_slew [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros and the sensor have a single characterized view, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */tsense}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */tsense}]

# Test inputs
if {$mode eq "func"} {
    # Functional mode holds scan and test off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan and test on, which also shortens both reset synchronizers to one stage.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock [at_mean_arrival aclk]

# Rasterizer
set_input_delay {*}$core_clock -max 380 [get_ports {ras_valid* ras_quad*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ras_valid* ras_quad*}]
set_output_delay {*}$core_clock -max 380 [get_ports ras_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ras_ready]

# Shader core links
set core_inputs [get_ports {core*_dsp_ready core*_credit core*_ret_valid core*_ret_data*}]
set core_outputs [get_ports {core*_dsp_valid core*_dsp_quad* core*_dsp_tag* core*_dsp_last core*_ret_ready}]
set_input_delay {*}$core_clock -max 475 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 475 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Blend
set_input_delay {*}$core_clock -max 430 [get_ports blend_ready]
set_input_delay {*}$core_clock -min 0 [get_ports blend_ready]
set_output_delay {*}$core_clock -max 430 [get_ports {blend_valid blend_quad1_valid blend_quad0* blend_quad1*}]
set_output_delay {*}$core_clock -min 0 [get_ports {blend_valid blend_quad1_valid blend_quad0* blend_quad1*}]

# AXI4-Lite CSR port
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$csr_clock -max 760 $axi_inputs
set_input_delay {*}$csr_clock -min 0 $axi_inputs
set_output_delay {*}$csr_clock -max 760 $axi_outputs
set_output_delay {*}$csr_clock -min 0 $axi_outputs

# Scan and test ports
# scan_en and test_mode are held for many cycles around every shift and capture, so they arrive with the clock.
# test_mode also reaches the AXI outputs through the reset stage select, so it is timed from aclk: a clk launch would
# leave those paths half an aclk cycle, which no held input ever sees.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$csr_clock -max 0 [get_ports test_mode]
set_input_delay {*}$csr_clock -min 0 [get_ports test_mode]

# Chains 0 to 14 shift on clk, chain 15 on aclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports scan_in[$chain]]
    lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_clock -max 380 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 380 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$csr_clock -max 760 [get_ports {scan_in[15]}]
set_input_delay {*}$csr_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_clock -max 760 [get_ports {scan_out[15]}]
set_output_delay {*}$csr_clock -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and aresetn are asynchronous to their clocks and enter two-flop synchronizers, of which test mode takes
# the first stage alone. Each is bounded to one period of its clock from the pin, and hold is dropped as no edge relation exists.
# The input delays give each pin the budget of its neighbours on the west edge (rasterizer, AXI) from the mean clock
# arrival, which a reset driven from a register of the chip's reset controller will use; a delay at the clock pin
# would read 400 ps below the registers' clock.
set_input_delay {*}$core_clock -max 380 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$csr_clock -max 760 [get_ports aresetn]
set_input_delay {*}$csr_clock -min 0 [get_ports aresetn]
set_max_delay 1904 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# Thermal sensor
# CODE and VALID change on sens_clk, asynchronous to clk. VALID passes three synchronizer stages and CODE is
# captured five clk cycles later, so both are bounded to 1.0 ns from the sensor pins, counted here from the
# sensor clock edge as the view's 3.0 ns clock-to-output plus 1.0 ns, and hold is dropped.
set sensor_outputs [get_pins -of_objects [get_cells u_thermal.u_tsense] -filter "direction == output"]
set_max_delay 4000 -ignore_clock_latency -through $sensor_outputs
set_false_path -hold -through $sensor_outputs
