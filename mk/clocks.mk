# Clock tree figures and the aclk offset

CLOCK_LAYOUT  ?= $(FLOW_RESULTS)
CLOCK_WORK    ?= $(BUILD)/checks/clocks
OFFSET_LAYOUT ?= $(FLOW_RESULTS)
OFFSET_WORK   ?= $(BUILD)/checks/aclk_offset

.PHONY: clock-report aclk-offset

# Insertion delay, skew and clock-pin slew of each clock and gate group, both modes at SS, TT and FF, with the
# slew at every tree pin against the clock-path transition limit of the mode's constraints
CLOCK_SPEF    ?= $(foreach corner,ss tt ff,--spef $(corner)=$(VIEWS_DIR)/iwan_wpd_$(corner).spef)

clock-report:
	$(PYTHON) scripts/clock_trees.py --def $(CLOCK_LAYOUT)/6_final.def $(CLOCK_SPEF) --corners ss tt ff \
	  --work $(CLOCK_WORK) --jobs 4 --table $(CLOCK_WORK)/clock_trees.rst

# Setup and hold between the two clocks and over all paths in mode func, with aclk 10 ps early and late at its
# port, at SS and FF
aclk-offset:
	$(PYTHON) scripts/aclk_offset.py --netlist $(OFFSET_LAYOUT)/6_final.v --spef '$(VIEWS_DIR)/iwan_wpd_{corner}.spef' \
	  --sdc constraints/func.sdc --libs ss $(LIBS_ss) --libs ff $(LIBS_ff) --work $(OFFSET_WORK) --threads 4

# Clock arrival and slew of each spare flop against its 20 nearest registers of the same clock, at SS and FF
.PHONY: spare-clocks
spare-clocks:
	mkdir -p $(BUILD)/checks/spares
	$(foreach corner,ss ff,SPARE_CORNER=$(corner) SPARE_NEIGHBOURS=20 SPARE_LIBS="$(LIBS_$(corner))" \
	  SPARE_DEF=$(CLOCK_LAYOUT)/6_final.def SPARE_SDC=constraints/func.sdc SPARE_SPEF=$(VIEWS_DIR)/iwan_wpd_$(corner).spef \
	  SPARE_OUT=$(BUILD)/checks/spares/spare_clocks_$(corner).tsv openroad -exit -threads 4 scripts/spare_clocks.tcl &&) true
