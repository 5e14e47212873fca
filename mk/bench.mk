# Testbench at eight banks

BENCH_BANKS_DIR   = $(BUILD)/bench_banks
BENCH_BANKS      := 8
BENCH_BANKS_RUNS := test=last_beat_stall test=early_return test=workload
BENCH_TOP         = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD      = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_MACROS     := tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

# The clock gate wrapper instantiates a kit cell, so the kit's model of it is compiled with the RTL
BENCH_CELLS       = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-banks

# Run the stall on a final beat, the early return and the workload at eight banks, and fail if any run fails
bench-banks:
	@test -f "$(BENCH_CELLS)" || { echo "bench-banks: no kit cell models at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(BENCH_BANKS_DIR)
	@printf '%s\n' $(RTL_FILES) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_BANKS_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_BANKS_RUNS); do \
	  log=$(BENCH_BANKS_DIR)/$$run.log; \
	  echo "bench-banks: $$run at $(BENCH_BANKS) banks"; \
	  start=$$(date +%s%N); \
	  $(call BENCH_SIM,$(BENCH_BANKS_DIR)/files.f,$(BENCH_TOP),$(BENCH_BANKS_DIR)/cache,$(BENCH_BANKS)) \
	    +$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  echo "bench-banks: $$run: $${verdict:-no verdict}, exit $$status, $$((tenths / 10)).$$((tenths % 10)) s, log $$log"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench-banks: $$failed of $(words $(BENCH_BANKS_RUNS)) runs failed"; \
	test $$failed -eq 0
