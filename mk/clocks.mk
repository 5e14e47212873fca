# Clock tree figures

CLOCK_LAYOUT ?= $(FLOW_RESULTS)
CLOCK_WORK   ?= $(BUILD)/checks/clocks

.PHONY: clock-report

# Insertion delay, skew and clock-pin slew of each clock and gate group, both modes at SS and FF
clock-report:
	$(PYTHON) scripts/clock_trees.py --layout $(CLOCK_LAYOUT) --work $(CLOCK_WORK) --jobs 4 \
	  --table $(CLOCK_WORK)/clock_trees.rst
