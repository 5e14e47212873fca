# Tool commands

# Synthesis, place and route, simulation and equivalence
SYNTH_TOOL      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
LAYOUT_EXE      := /usr/local/bin/laypnr
SIMULATOR       := poppy
EQUIVALENCE     := eqcheck

# Synthesis run: a record that fails the step on any unread or guessed input
SYNTHESIZE       = $(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# A script run by the place-and-route tool, outside the flow's stages
LAYOUT_SCRIPT    = $(LAYOUT_EXE) -exit $(1)

# Equivalence: the RTL as a flat reference without the scan outputs, a job file, the check in its real folder and its verdict
EQUIVALENCE_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                     AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
                   views/tsense_ss.lib
EQUIVALENCE_REF  = $(SYNTH_TOOL) ref --top iwan_wpd $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
                   $(addprefix --blackbox ,fakeram_256x64 fakeram7_256x32 tsense) --remove-port scan_out \
                   --threads $(FLOW_THREADS) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES)
EQUIVALENCE_JOB  = $(PYTHON) tools/eqcheck_job.py --work $(1) --netlist $(2) --stages $(3) --lib $(EQUIVALENCE_LIBS) \
                   --threads $(FLOW_THREADS) --wall $(EQUIVALENCE_WALL)
EQUIVALENCE_WALL ?= 1800
EQUIVALENCE_RUN  = cd -P $(1) && $(EQUIVALENCE) --config job.yaml; status=$$?; cd - > /dev/null; \
                   $(PYTHON) tools/eqcheck_job.py --work $(1) --verdict && exit $$status

# Four-state simulation for the reset check; the script fills in {filelist}, {top} and {work}
FOUR_STATE_SIM   = $(SIMULATOR) sim -f {filelist} --top {top} --seed 1
FOUR_STATE_GATES = $(SIMULATOR) sim -nospecify -f {filelist} --top {top} --seed 1

# Testbench at another bank count: file list, top, build folder and bank count, with the run's plusargs after it
BENCH_SIM        = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --cache $(3) -GNUM_BANKS=$(4) +define+DUT_NUM_BANKS
