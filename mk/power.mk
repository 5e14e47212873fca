# Standard-cell and power account

# POWER_SIGNOFF names a sign-off run folder whose power check ran on this build's layout
POWER_SIGNOFF ?= $(BUILD)/signoff/iwan_wpd
POWER_ACCOUNT := $(BUILD)/account
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/iwan_wpd/base

# Count the layout's cells by kind, with the stage that added each
.PHONY: cell-account power-account account
cell-account:
	mkdir -p $(POWER_ACCOUNT)
	$(PYTHON) scripts/cell_account.py --synth $(FLOW_RESULTS)/1_2_yosys.v --def $(FLOW_RESULTS)/6_final.def \
	  --stage floorplan=$(FLOW_RESULTS)/2_floorplan.def --stage place=$(FLOW_RESULTS)/3_place.def \
	  --stage cts=$(FLOW_RESULTS)/4_cts.def --stage grt=$(FLOW_RESULTS)/5_1_grt.def \
	  --stage route=$(FLOW_RESULTS)/5_route.def --logs $(FLOW_LOGS) \
	  --json $(POWER_ACCOUNT)/cells.json > $(POWER_ACCOUNT)/cells.txt
	cat $(POWER_ACCOUNT)/cells.txt

# Split the sign-off's busy-window power by kind and unit
power-account:
	mkdir -p $(POWER_ACCOUNT)
	$(PYTHON) scripts/power_account.py --power $(POWER_SIGNOFF)/power --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --netlist $(FLOW_RESULTS)/6_final.v --synth $(FLOW_RESULTS)/1_2_yosys.v \
	  --json $(POWER_ACCOUNT)/power.json > $(POWER_ACCOUNT)/power.txt
	cat $(POWER_ACCOUNT)/power.txt

account: cell-account power-account
