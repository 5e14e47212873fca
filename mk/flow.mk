# Synthesis and layout

FLOW_WORK     := $(abspath $(BUILD)/flow)
SYNTH_DIR     := $(FLOW_WORK)/synth
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/iwan_wpd/base
# Layout results depend on the thread count, so the flow keeps one: the recorded layouts were made at 7
FLOW_THREADS  ?= 7
RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST       ?= $(SYNTH_DIR)/iwan_wpd.v
SENSOR_VIEWS  := views/tsense.lef views/tsense_ss.lib views/tsense_ff.lib

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. The floorplan follows a new
# netlist; later stages keep the copied netlist as it is, so that they do not copy it again.
FLOW_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
                 WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
                 SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
                 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
KEEP_SYNTH     = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
STAGE_DEF      = LAYOUT_DB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_RESULTS)/$(1).def $(call LAYOUT_SCRIPT,flow/write_def.tcl)

# Content stamps: a stage is redone when the hash of its own inputs differs from that of its last good run.
# The flow itself decides by file dates, and its step rules do not list the hooks, so the first result of a
# stage whose inputs changed is removed; the flow then redoes that step and every later one. The netlist is
# an input of the floorplan, and its first result is the netlist's database, because the copied netlist is
# marked old (KEEP_SYNTH) and would never make the flow read a new one.
STAMPS        := $(FLOW_RESULTS)/stamps
INPUTS_floorplan = $(NETLIST) flow/config.mk constraints/flow.sdc $(SENSOR_VIEWS) flow/geometry.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_post.tcl flow/bumps.tcl \
                   flow/sensor_keepout.tcl flow/pdn_vias.tcl flow/pdn_stacks.tcl
INPUTS_place     = flow/place_post.tcl flow/spares.tcl flow/spare_map.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/port_check.tcl
INPUTS_cts       = flow/cts_pre.tcl flow/cts_post.tcl flow/timing_summary.tcl
INPUTS_grt       = flow/grt_pre.tcl
INPUTS_eco       = tools/eco.tcl flow/vt_recovery.tcl flow/timing_summary.tcl flow/config.mk $(FLOW_RESULTS)/5_3_fillcell.odb
INPUT_HASH       = cat $(INPUTS_$(1)) | sha256sum | cut -d' ' -f1
CHECK_STAMP      = mkdir -p $(STAMPS); \
                   if [ "$$($(call INPUT_HASH,$(1)))" != "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
                     echo "$(1): inputs changed, redoing it"; rm -f $(FLOW_RESULTS)/$(2); fi
WRITE_STAMP      = $(call INPUT_HASH,$(1)) > $(STAMPS)/$(1)

.PHONY: synth floorplan place place_report cts grt route eco final views flow_ci equivalence ir_estimate

# Synthesize at the slow corner
synth: $(SYNTH_DIR)/iwan_wpd.v

$(SYNTH_DIR)/iwan_wpd.v: $(RTL_FILES) constraints/flow.sdc $(SYNTH_SCRIPT) $(SENSOR_VIEWS)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(call SYNTHESIZE,$(SYNTH_DIR)) -top iwan_wpd -out $(SYNTH_DIR) \
	  -threads $(FLOW_THREADS) -sdc constraints/flow.sdc -files "$(RTL_FILES)" \
	  -sensor_lib views/tsense_ss.lib -sensor_lef views/tsense.lef 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, macros, pins, scan swap and power grid
# The netlist is copied only when its content differs, so that a synthesis rerun with the same result keeps the layout.
# The constraints' copy, which the flow reads up to the clock tree, is renewed the same way, since the flow makes it
# only with the netlist.
floorplan: $(NETLIST)
	cmp -s $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || $(FLOW_MAKE) $(abspath $(FLOW_RESULTS)/1_2_yosys.v)
	cmp -s constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call CHECK_STAMP,floorplan,1_synth.odb)
	$(FLOW_MAKE) $(KEEP_SYNTH) floorplan
	$(call WRITE_STAMP,floorplan)
	$(call STAGE_DEF,2_floorplan)

# Placement with scan stitching after global placement
place: floorplan
	$(call CHECK_STAMP,place,3_1_place_gp_skip_io.odb)
	$(FLOW_MAKE) $(KEEP_SYNTH) place
	$(call WRITE_STAMP,place)
	$(call STAGE_DEF,3_place)

# Clock trees, timing repair at both corners and detailed placement
cts: place
	$(call CHECK_STAMP,cts,4_1_cts.odb)
	$(FLOW_MAKE) $(KEEP_SYNTH) cts
	$(call WRITE_STAMP,cts)
	$(call STAGE_DEF,4_cts)

# Global route with timing repair on its parasitics
grt: cts
	$(call CHECK_STAMP,grt,5_1_grt.odb)
	$(FLOW_MAKE) $(KEEP_SYNTH) grt
	$(call WRITE_STAMP,grt)
	$(call STAGE_DEF,5_1_grt)

# Detailed route, antenna repair and fill
route: grt
	$(FLOW_MAKE) $(KEEP_SYNTH) route
	$(call STAGE_DEF,5_route)

# Hold repair on the routed layout: from the router's result to the one that the final stage reads
# It is redone only when the routed layout or its scripts change, and its result replaces the flow's 5_route.odb.
# A route that is redone with the same result writes the router's layout over 5_route.odb again, so the kept
# repair is copied back whenever the two differ.
eco: route
	@$(call CHECK_STAMP,eco,5_4_eco.odb)
	if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  $(FLOW_MAKE) $(KEEP_SYNTH) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
	  $(call WRITE_STAMP,eco); \
	else echo "eco: routed layout and scripts unchanged"; fi
	cmp -s $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb || cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

# Final report with parasitics for each corner, the final DEF and the GDS
final: eco
	$(FLOW_MAKE) $(KEEP_SYNTH) finish
	$(MAKE) --no-print-directory views


# Static drop estimate of the final layout at the bump sources; IR_POWER may name a table of instance powers
IR_POWER ?=

ir_estimate: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ir_estimate.tcl) RUN_LOG_NAME_STEM=6_ir_estimate \
	  IR_DB=6_final.odb IR_SDC=6_final.sdc IR_POWER=$(IR_POWER)

# Free routing tracks of the global route around each spare cluster, against the tracks asked for in each direction
SPARE_ASK  ?= 36
SPARE_WORK := $(BUILD)/checks/spares

.PHONY: spare-room
spare-room: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/3_3_spares.csv
	mkdir -p $(SPARE_WORK)
	SPARE_DB=$(FLOW_RESULTS)/5_1_grt.odb SPARE_MAP=$(FLOW_RESULTS)/3_3_spares.csv SPARE_ROOM_CSV=$(SPARE_WORK)/room.csv \
	  $(call LAYOUT_SCRIPT,flow/spare_room.tcl)
	$(PYTHON) scripts/spare_room.py $(SPARE_WORK)/room.csv --ask $(SPARE_ASK) --summary $(SPARE_WORK)/room.rst

# Worst paths by unit and congestion of the placed design
place_report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

# CI: synthesis through detailed routing and the hold repair, then the routed design's checks against signoff/pending
flow_ci: eco
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ci_report.tcl) RUN_LOG_NAME_STEM=5_ci_report
	$(PYTHON) flow/ci_check.py --reports $(FLOW_WORK)/reports/asap7/iwan_wpd/base \
	  --log $(FLOW_WORK)/logs/asap7/iwan_wpd/base/5_ci_report.log --pending signoff/pending

# The last netlist of the flow against the RTL, with the scan chains stitched and scan_en held at 0
# The reference comes first, because a read past the end of an array in its findings stops the job.
EQUIVALENCE_DB     ?= $(FLOW_RESULTS)/6_final.odb
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_DIR    ?= $(FLOW_WORK)/equivalence

equivalence: $(EQUIVALENCE_DB)
	mkdir -p $(EQUIVALENCE_DIR)/in
	LAYOUT_DB=$(EQUIVALENCE_DB) LAYOUT_NETLIST=$(EQUIVALENCE_DIR)/final.v $(call LAYOUT_SCRIPT,flow/write_netlist.tcl)
	$(call EQUIVALENCE_REF,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE_JOB,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)/final.v,$(EQUIVALENCE_STAGES))
	$(call EQUIVALENCE_RUN,$(EQUIVALENCE_DIR))

# Rehearsal of a metal-only change on the spare cells of one cluster, on a copy of the final layout in a flow
# variant of its own, through the final report and the GDS; the build's own layout is not touched
REHEARSAL_CLUSTER ?= c20
REHEARSAL_RESULTS := $(FLOW_WORK)/results/asap7/iwan_wpd/rehearsal

.PHONY: spare-rehearsal
spare-rehearsal: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/3_3_spares.csv
	rm -rf $(REHEARSAL_RESULTS) && mkdir -p $(REHEARSAL_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/3_3_spares.csv $(REHEARSAL_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=rehearsal run RUN_SCRIPT=$(abspath flow/spare_rehearsal.tcl) RUN_LOG_NAME_STEM=6_rehearsal \
	  REHEARSAL_CLUSTER=$(REHEARSAL_CLUSTER) REHEARSAL_MAP=$(REHEARSAL_RESULTS)/3_3_spares.csv
	grep -q "rehearsal: wrote 6_1_fill.odb" $(FLOW_WORK)/logs/asap7/iwan_wpd/rehearsal/6_rehearsal.log
	$(FLOW_MAKE) FLOW_VARIANT=rehearsal do-6_report do-gds

# The rehearsal's layout against the release layout that it started from: the sign-off's frozen check with every
# cell kept in place (a configuration of its own, written here), and its layout checks on the changed wiring
REHEARSAL_CHECK := $(BUILD)/rehearsal

.PHONY: spare-rehearsal-check
spare-rehearsal-check:
	mkdir -p $(REHEARSAL_CHECK)
	cp $(FLOW_RESULTS)/6_final.def $(REHEARSAL_CHECK)/start.def
	printf '%s\n' 'include = ["signoff/iwan_wpd.toml"]' '' '[frozen]' 'start = "$(REHEARSAL_CHECK)/start.def"' \
	  'keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "outline"]' \
	  'reason = "a metal-only change on the spare cells keeps every cell where it is and changes no mask below the metal"' \
	  > $(REHEARSAL_CHECK)/frozen.toml
	signoff run $(REHEARSAL_CHECK)/frozen.toml --only frozen,placement,grid,lvs,routing -v \
	  -D results=$(REHEARSAL_RESULTS) -j 6 --out $(REHEARSAL_CHECK)/signoff
