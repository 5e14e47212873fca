# Iwan-WPD layout settings

export DESIGN_NAME = iwan_wpd
export DESIGN_NICKNAME = iwan_wpd
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/synth/iwan_wpd.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export IWAN_SDC = $(SDC_FILE)

# Threshold flavours, RVT first
export ASAP7_USE_VT = RVT LVT SLVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Corners, with the macros and the sensor in both
export SENSOR_LEF = $(PROJECT_ROOT)/views/tsense.lef
export SENSOR_SLOW_LIB = $(PROJECT_ROOT)/views/tsense_ss.lib
export SENSOR_FAST_LIB = $(PROJECT_ROOT)/views/tsense_ff.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SENSOR_LEF)
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SENSOR_SLOW_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SENSOR_FAST_LIB)
# The merge takes a regular expression; fakeram and the sensor have no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*|tsense

# Floorplan
# The outline is frozen with the RTL: the 2:1 die that 56% starting utilization gave from the frozen netlist,
# with a 2 um pin margin all round, snapped to the rows and sites.
export DIE_AREA = 0 0 370.948 185.492
export CORE_AREA = 2.052 2.16 368.928 183.33
export FOOTPRINT_TCL = $(FLOW_ROOT)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/pdn_post.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/place_post.tcl

# Spare clusters: a staggered grid over the centre band, one more at each control unit without a cluster nearby, and more
# wherever a register is further than the reach from a cluster of its clock
export SPARE_GRID_COLUMNS = 8
export SPARE_GRID_ROWS = 5
export SPARE_UNIT_SPACING = 15
export SPARE_REACH = 25
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 20

# Clock tree by hooks; the post hook repairs timing once the tree stands
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_post.tcl
# The tree aims at three quarters of the clock-path transition limit (a load ratio of 0.45 against 0.6), because
# long tree nets came out up to a quarter slower once routed than the placement estimate that the tree is built on.
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R -apply_ndr none \
                  -load_ratio 0.45
export SKIP_CTS_REPAIR_TIMING = 1

# Routing on M2 to M7 with M1 for pin access; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_pre.tcl

# Hold repair on the routed layout
# Flat timing at sign-off has read hold a few picoseconds worse than the flow's extraction, so the ECO aims 8 ps above it.
export ECO_HOLD_MARGIN = 8
# The threshold recovery after it keeps the worst setup slack at 10 ps or at its routed value, if that is lower,
# because sign-off has read setup about 5 ps better than the flow's extraction.
export VT_RECOVERY_FLOOR = 10

# Final report with parasitics read for each corner
# The static drop is judged at sign-off from the bump sources, so the report's own analysis, which stops on the
# platform's M8 and M9 without resistance, is left out.
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_post.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
