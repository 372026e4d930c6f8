# Tool commands: synthesis (gatesyn), simulation (Poppy), equivalence (eqcheck)
# Included by the top Makefile and run from the repository root.

THREADS ?= 4
CPUS ?= 0-3
PINNED := taskset -c $(CPUS)

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBERTY := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram_256x128.lib
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))

# Synthesis
# The macro models are for simulation only: synthesis takes the macros from Liberty.
SYNTH_DIR := build/synth
SYNTH_RTL = $(wildcard rtl/*.v)
SYNTH_SDC := constraints/flow.sdc
# SLVT is left to layout repair: with it, synthesis spent 24% of the cells on
# SLVT for 63 ps, against a limit of 25% for the finished layout
SYNTH_VT ?= RVT LVT

$(SYNTH_DIR)/tre_slice.v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc)
	@mkdir -p $(SYNTH_DIR)
	$(PINNED) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
		$(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) '$(SYNTH_VT)' $(SYNTH_RTL) 2> $(SYNTH_DIR)/synth.log \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

synth: $(SYNTH_DIR)/tre_slice.v

# Simulation
SIM_DIR := build/sim
SIM_FILES = $(wildcard rtl/*.v) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv)
SIM_CELLS = $(addprefix -v ,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SIM_TOP ?= tre_tb
SIM_ARGS ?= +test=inorder
SEED ?= 1

sim:
	@mkdir -p $(SIM_DIR)
	$(PINNED) poppy sim --threads $(THREADS) -I tb --top $(SIM_TOP) --seed $(SEED) $(SIM_CELLS) $(SIM_FILES) $(SIM_ARGS)

# Equivalence
# eqcheck refuses links and inputs in its working folder, so the job lies in
# the real build folder and its inputs are copied one folder below.
EQ_DIR = $(realpath build)/eqcheck
EQ_DEF ?= build/flow/tre_slice_placed.def
EQ_NETLIST := build/eqcheck/placed.v
EQ_BUDGET_S ?= 1800
EQ_LIBERTY := $(CELL_LIBERTY) $(MACRO_LIBERTY)

build/eqcheck/reference.v: $(SYNTH_RTL)
	@mkdir -p build/eqcheck
	gatesyn ref --top tre_slice $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
		--findings build/eqcheck/reference.found -o $@ $(SYNTH_RTL) 2> build/eqcheck/reference.log

# The placed netlist, with scan swapped in and chains stitched
EQ_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

$(EQ_NETLIST): $(EQ_DEF) tools/eqcheck/netlist.tcl
	@mkdir -p build/eqcheck
	NETLIST_DEF=$(EQ_DEF) NETLIST_LEFS='$(EQ_LEFS)' NETLIST_OUT=$@ \
		$(PINNED) openroad -exit -no_init -no_splash -threads $(THREADS) tools/eqcheck/netlist.tcl \
		> build/eqcheck/netlist.log

eqcheck: $(EQ_NETLIST) build/eqcheck/reference.v $(SYNTH_DIR)/tre_slice.v
	tclsh tools/eqcheck/prepare.tcl $(EQ_DIR)/placed $(EQ_NETLIST) build/eqcheck/reference.v \
		$(SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(EQ_DIR)/placed && $(PINNED) eqcheck --config job.yaml

# The synthesized netlist, before scan
eqcheck-synth: build/eqcheck/reference.v $(SYNTH_DIR)/tre_slice.v
	tclsh tools/eqcheck/prepare.tcl $(EQ_DIR)/synth $(SYNTH_DIR)/tre_slice.v build/eqcheck/reference.v \
		$(SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(EQ_DIR)/synth && $(PINNED) eqcheck --config job.yaml

.PHONY: synth sim eqcheck eqcheck-synth

# Four-state simulator for the testbench runs of tb/tb.mk
SIM_FOURSTATE = poppy sim --threads 1 -f $(TB_DIR)/files.f --top tre_tb --seed $(TB_SEED)
# The four-state simulator reports a failed RTL assertion with this tag and
# runs on, so a run's log is also searched for it
SIM_FOURSTATE_ASSERT_FAILED = ProcAssertFail

# Kit cell models for netlist simulation. The platform ships RVT models only,
# so the LVT and SLVT names are made from them by renaming.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := build/cells/asap7_R.v build/cells/asap7_L.v build/cells/asap7_SL.v

build/cells/asap7_%.v:
	@mkdir -p build/cells
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Four-state reset check on a netlist: every control output known after each reset
RESET_X_NETLIST ?= $(SYNTH_DIR)/tre_slice.v
reset-x: $(CELL_MODELS) $(RESET_X_NETLIST)
	@mkdir -p build/reset_x
	$(PINNED) poppy sim --threads 1 -nospecify --top reset_x_tb --timescale 1ns/1ps \
		$(addprefix -v ,$(CELL_MODELS)) rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v \
		$(RESET_X_NETLIST) tests/netlist/reset_x_tb.sv > build/reset_x/run.log 2>&1; \
		status=$$?; tail -5 build/reset_x/run.log; \
		[ $$status -eq 0 ] && grep -qx 'RESET X PASS' build/reset_x/run.log

.PHONY: reset-x

# Netlist runs for switching activity: a file list and the top modules, then
# a SAIF of one scope from a time in ps to the end of the run
SIM_NETLIST = poppy sim --threads 1 -nospecify --timescale 1ns/1ps -f $(1) $(addprefix --top ,$(2))
SIM_SAIF = --activity $(1) --activity-scope $(subst /,.,$(2)) --activity-from $(3)

# Memory BIST through the TAP on a netlist, under 50,000 core cycles
# The TAP instructions and the BIST sequence come from the test description.
TEST_DESCRIPTION ?= $(CURDIR)/build/views/tre_slice_test.json
BIST_TAP_NETLIST ?= $(SYNTH_DIR)/tre_slice.v
BIST_TAP_MODELS ?= rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v
BIST_TAP_DIR ?= build/bist_tap
bist-tap: $(CELL_MODELS) $(BIST_TAP_NETLIST) $(TEST_DESCRIPTION)
	@mkdir -p $(BIST_TAP_DIR)
	python3 scripts/test_description_svh.py tap $(TEST_DESCRIPTION) $(BIST_TAP_DIR)/bist_tap.svh
	$(PINNED) poppy sim --threads 1 -nospecify --top bist_tap_tb --timescale 1ns/1ps -I $(BIST_TAP_DIR) \
		$(addprefix -v ,$(CELL_MODELS)) $(BIST_TAP_MODELS) \
		$(BIST_TAP_NETLIST) tests/netlist/bist_tap_tb.sv > $(BIST_TAP_DIR)/run.log 2>&1; \
		status=$$?; tail -3 $(BIST_TAP_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^BIST TAP PASS' $(BIST_TAP_DIR)/run.log

.PHONY: bist-tap

# Scan shift through every chain of a stitched netlist, chains from the
# test description
SCAN_NETLIST ?= build/flow/results/asap7/tre_slice/base/6_final.v
SCAN_SHIFT_DIR ?= build/scan_shift
scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(TEST_DESCRIPTION)
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/test_description_svh.py shift $(TEST_DESCRIPTION) $(SCAN_SHIFT_DIR)/scan_chains.svh
	$(PINNED) poppy sim --threads 1 -nospecify --top scan_shift_tb --timescale 1ns/1ps -I $(SCAN_SHIFT_DIR) \
		$(addprefix -v ,$(CELL_MODELS)) rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v \
		tests/netlist/physical_cells.v $(SCAN_NETLIST) tests/netlist/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/run.log 2>&1; \
		status=$$?; tail -4 $(SCAN_SHIFT_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/run.log

# Scan capture through the logic in front of and behind every macro. The
# macro models read unknown, so any capture that reaches the read data
# instead of the test-mode bypass unloads an unknown.
SCAN_CAPTURE_DIR ?= build/scan_capture
SCAN_CAPTURE_PATTERNS ?= 4
SCAN_CAPTURE_HOLD ?=
SCAN_CAPTURE_ARGS ?=
scan-capture: $(CELL_MODELS) $(SCAN_NETLIST) $(TEST_DESCRIPTION)
	@mkdir -p $(SCAN_CAPTURE_DIR)
	python3 scripts/test_description_svh.py capture $(TEST_DESCRIPTION) $(SCAN_CAPTURE_DIR)/scan_capture.svh \
		--patterns $(SCAN_CAPTURE_PATTERNS) $(addprefix --hold ,$(SCAN_CAPTURE_HOLD)) $(SCAN_CAPTURE_ARGS)
	$(PINNED) poppy sim --threads 1 -nospecify --top scan_capture_tb --timescale 1ns/1ps -I $(SCAN_CAPTURE_DIR) \
		$(addprefix -v ,$(CELL_MODELS)) tests/netlist/fakeram_unknown.v \
		tests/netlist/physical_cells.v $(SCAN_NETLIST) tests/netlist/scan_capture_tb.sv > $(SCAN_CAPTURE_DIR)/run.log 2>&1; \
		status=$$?; grep -E '^SCAN CAPTURE (MISMATCH|UNKNOWN)' $(SCAN_CAPTURE_DIR)/run.log | head -10; \
		tail -3 $(SCAN_CAPTURE_DIR)/run.log; \
		[ $$status -eq 0 ] && grep -q '^SCAN CAPTURE PASS' $(SCAN_CAPTURE_DIR)/run.log

.PHONY: scan-shift scan-capture

# The installed tools that the checks need
tools-present:
	@for tool in signoff gatesyn laypnr openroad eqcheck verilator poppy; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

equiv: eqcheck

.PHONY: tools-present equiv
