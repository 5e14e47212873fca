# Continuous integration and sign-off

CI_STEPS     := ci-tests ci-function ci-flow ci-early ci-floorplan ci-equivalence
PLACED_DEF    = $(FLOW_RESULTS)/3_place.def
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: ci $(CI_STEPS) signoff signoff-own idle-power spare-check

# Run every step, count them, and fail if any failed
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model and script tests
ci-tests:
	$(PYTHON) -m pytest -q tests tools

# Lock, design, bench and mutants
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# The flow at full size through detailed routing
ci-flow: flow_ci

# Constraints and taps on the placed design
ci-early:
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets of the placed design
ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk --pending signoff/pending

# The last netlist of the flow against the RTL: the routed layout after the hold repair
ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_DB=$(FLOW_RESULTS)/5_route.odb

# The whole sign-off run on the routed block, then the project's own checks
ROUTED_DEF      = $(FLOW_RESULTS)/6_final.def
ROUTED_NETLIST  = $(FLOW_RESULTS)/6_final.v
SYNTH_NETLIST   = $(FLOW_RESULTS)/1_2_yosys.v
SENSOR_BUMPS    = $(shell $(PYTHON) -c 'import tomllib; print(";".join(f"{x} {y}" for _, x, y in tomllib.load(open("signoff/iwan_wpd.sources.toml", "rb"))["power"]["sources"]["VDDTS"]))')

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv for the record check
SIGNOFF_FLAGS ?=
# Cores for the whole sign-off run, pinned so that runs repeat; the timing audit takes most of the run
SIGNOFF_JOBS  := 8

signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/iwan_wpd
	$(MAKE) --no-print-directory signoff-own

# Standard-cell power of the idle run, and of the idle window at the end of the workload
idle-power:
	signoff run $(CONFIG) --only power -D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns -j 4 --out $(SIGNOFF_OUT)/idle
	signoff run $(CONFIG) --only power -D power_from=idle_start_ns -D power_to=idle_end_ns -j 4 --out $(SIGNOFF_OUT)/idle_window

# Targets that the sign-off command does not measure
signoff-own: idle-power
	$(PYTHON) scripts/idle_ratio.py --idle $(SIGNOFF_OUT)/idle/report.json --workload $(SIGNOFF_OUT)/iwan_wpd/report.json --window $(SIGNOFF_OUT)/idle_window/report.json
	$(PYTHON) scripts/gate_idle.py --work $(BUILD)/checks/gates --threads 4
	$(PYTHON) scripts/check_slvt.py $(ROUTED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/config.mk --synth $(SYNTH_NETLIST) --routed $(ROUTED_DEF) --pending signoff/pending
	DROP_DEF=$(ROUTED_DEF) DROP_SOURCE="$(SENSOR_BUMPS)" DROP_WORK=$(BUILD)/checks/vddts openroad -exit scripts/vddts_drop.tcl
	$(PYTHON) scripts/reset_x.py --sim '$(FOUR_STATE_SIM)' --rtl --work $(BUILD)/checks/reset_rtl
	$(PYTHON) scripts/reset_x.py --sim '$(FOUR_STATE_GATES)' --netlist $(SYNTH_NETLIST) --work $(BUILD)/checks/reset_synth
	$(PYTHON) scripts/scan_shift.py --netlist $(ROUTED_NETLIST) --threads 4 --work $(BUILD)/checks/scan
	$(MAKE) --no-print-directory sensor-views-check
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory aclk-offset
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory views-check

# Spare cells of the routed block against the map that the flow wrote at insertion
CELL_LEFS    = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
# The reach is the flow's own: the largest distance in um from a register to a cluster with a flop of its clock
SPARE_REACH ?= $(shell sed -n 's/^export SPARE_REACH = //p' flow/config.mk)

spare-check:
	$(PYTHON) scripts/check_spares.py --map $(VIEWS_DIR)/iwan_wpd_spares.csv --def $(ROUTED_DEF) $(addprefix --lef ,$(CELL_LEFS)) --reach $(SPARE_REACH)
