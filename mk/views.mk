# Hand-off views of the routed block

# The views are built from one routed layout folder, the flow's own unless VIEWS_RESULTS names another, which is
# only read.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR     := $(FLOW_WORK)/views
VIEWS_WORK    := $(abspath $(BUILD)/checks/views)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift
VIEWS_THREADS ?= 4
NLDM_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty of one corner: the cells of the three threshold flavours, the macros and the sensor
CORNER_LIBS    = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                   OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,\
                   $(NLDM_DIR)/asap7sc7p5t_$(group))) \
                 $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram7_256x32.lib $(abspath views/tsense_$(2).lib)
LIBS_ss        = $(call CORNER_LIBS,SS,ss)
LIBS_tt        = $(call CORNER_LIBS,TT,tt)
LIBS_ff        = $(call CORNER_LIBS,FF,ff)

# One session of the layout tool on the routed block at one corner, with its log
VIEWS_SESSION  = (set -o pipefail; VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
                 VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS="$(LIBS_$(1))" VIEWS_THREADS=$(VIEWS_THREADS) \
                 VIEWS_ABSTRACT=$(if $(filter ss,$(1)),1,0) \
                 $(call LAYOUT_SCRIPT,flow/$(3).tcl) 2>&1 | tee $(VIEWS_WORK)/logs/$(3)_$(2)_$(1).log)

.PHONY: views views-folder $(addprefix views-,$(VIEWS_CORNERS))

# Build every view into one folder, with the hashes of the files handed over
views: $(addprefix views-,$(VIEWS_CORNERS))
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/iwan_wpd.gds
	cp $(VIEWS_RESULTS)/3_3_spares.csv $(VIEWS_DIR)/iwan_wpd_spares.csv
	cd $(VIEWS_DIR) && sha256sum iwan_wpd* > SHA256SUMS
	ls -l $(VIEWS_DIR)

views-folder: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)/logs
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs

# Constraints of each mode, then the timing view and parasitics of the corner; the abstract and netlist at SS
$(addprefix views-,$(VIEWS_CORNERS)): views-%: views-folder
	$(foreach mode,$(VIEWS_MODES),$(call VIEWS_SESSION,$*,$(mode),views_sdc) && ) true
	$(call VIEWS_SESSION,$*,func,views)
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/iwan_wpd_$*.spef

# Checks of the views against the routed layout; every check runs, and the target fails if any failed
VIEWS_CHECKS  := views-abstract views-timing views-netlist views-constraints views-parasitics views-gds
# The GDS is judged by the report of the whole sign-off run that make signoff makes before these checks
VIEWS_REPORT  ?= $(abspath $(SIGNOFF_OUT)/iwan_wpd/report.json)
EACH_CORNER    = status=0; $(foreach corner,$(VIEWS_CORNERS),$(call $(1),$(corner)) || status=1;) exit $$status
.PHONY: views-check $(VIEWS_CHECKS)

views-check:
	@failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "views-check: $$failed of $(words $(VIEWS_CHECKS)) failed"; \
	test $$failed -eq 0

# Pins by interface, side and layer, supply pins, and obstructions over the block and the sensor
views-abstract:
	$(PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/iwan_wpd.lef --def $(VIEWS_RESULTS)/6_final.def

# Setup and hold at sampled inputs, clock-to-output at sampled outputs and input-to-output arcs of each timing view
# against flat timing of the routed layout at the same corner
TIMING_CHECK   = $(PYTHON) scripts/check_timing_views.py $(VIEWS_DIR)/iwan_wpd_$(1).lib --design $(VIEWS_RESULTS)/6_final.def \
                 --spef $(VIEWS_DIR)/iwan_wpd_$(1).spef --sdc $(VIEWS_WORK)/model_$(1).sdc --libs $(LIBS_$(1)) \
                 --work $(VIEWS_WORK)/timing_$(1)

views-timing:
	$(call EACH_CORNER,TIMING_CHECK)

# The netlist in the no-contention latency run and the sustained workload
views-netlist:
	$(PYTHON) scripts/check_netlist_sim.py $(VIEWS_DIR)/iwan_wpd.v --sim '$(FOUR_STATE_GATES)' --work $(VIEWS_WORK)/netlist

# Constraints of both modes at each corner: nothing sourced, every budget a number, read cleanly on the netlist with
# the corner's parasitics, every register clocked and every endpoint constrained
CONSTRAINTS_CHECK = $(PYTHON) scripts/check_constraints.py $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/iwan_wpd_$(mode)_$(1).sdc) \
                    --netlist $(VIEWS_DIR)/iwan_wpd.v --spef $(VIEWS_DIR)/iwan_wpd_$(1).spef --libs $(LIBS_$(1)) \
                    --work $(VIEWS_WORK)/constraints_$(1)

views-constraints:
	$(call EACH_CORNER,CONSTRAINTS_CHECK)

# Parasitics of each corner read cleanly and annotate every loaded net of the netlist
views-parasitics:
	$(PYTHON) scripts/check_parasitics.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/iwan_wpd_$(corner).spef) \
	  --netlist $(VIEWS_DIR)/iwan_wpd.v --libs $(LIBS_ss) --work $(VIEWS_WORK)/parasitics

# The GDS is the layout's, which passed DRC and LVS in the sign-off run
views-gds:
	$(PYTHON) scripts/check_gds.py $(VIEWS_DIR)/iwan_wpd.gds --layout $(VIEWS_RESULTS)/6_final.gds --report $(VIEWS_REPORT)
