# Hold repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/timing_summary.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Time the routed layout on extracted parasitics
set ::clock_tree_built 1
source $::env(IWAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
::report_corner_timing "routed, before the ECO"

# Repair hold and limits in rounds of placement, routing and extraction
# The fillers make way for the new buffers and are laid again afterwards.
remove_fillers
repair_routed_timing -rounds 2 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_layers -skip_antennas \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the patched layout
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
::report_corner_timing "after the ECO"
puts "ECO: [llength [get_cells -quiet hold*]] hold buffers in the layout"

# Step cells up in threshold where the routed slack allows
source $::env(FLOW_ROOT)/vt_recovery.tcl
write_db $::env(RESULTS_DIR)/5_4_eco.odb
