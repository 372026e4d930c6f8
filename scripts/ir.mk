# Static IR drop of the routed grid at the storm and BIST loads
# make ir [IR_DEF=... IR_SPEF=... IR_NETLIST=...]

IR_DEF ?= $(FLOW_RESULTS)/6_final.def
IR_SPEF ?= $(FLOW_RESULTS)/6_final.spef
IR_NETLIST ?= $(FLOW_RESULTS)/6_final.v
IR_SOURCES ?= build/flow/power_sources.toml
IR_UNJOINED ?= scripts/ir_unjoined.txt
IR_OUT ?= build/ir
IR_THREADS ?= 4
IR_CPUS ?= 0-3
IR_SEED ?= 1

IR_PLATFORM = $(FLOW_HOME)/platforms/asap7
IR_LEFS = $(IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(IR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(IR_PLATFORM)/lef/fakeram_256x64.lef $(IR_PLATFORM)/lef/fakeram_256x128.lef
# Typical corner, 0.7 V
IR_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(IR_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(IR_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(IR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz)) \
	$(IR_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(IR_PLATFORM)/lib/NLDM/fakeram_256x128.lib

# Activity runs on the routed netlist
# Each run goes twice: the first finds the window that its window module
# prints, the second writes the SAIF from that time to the window's end.
IR_ACTIVITY = $(IR_OUT)/activity
IR_SIM_MODELS = rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v

# Reordering storm: the testbench's workload run, from storm_start_ns to storm_end_ns
IR_SIM_FILES_storm = +incdir+tb tb/tre_tb.sv tests/netlist/storm_window.sv
IR_SIM_TOPS_storm = tre_tb storm_window
IR_SIM_ARGS_storm = +test=workload +seed=$(IR_SEED) +period_ns=1.25
IR_SCOPE_storm = tre_tb/dut
IR_WINDOW_storm = STORM WINDOW
IR_SIM_PREPARE_storm = true

# BIST: March C- on all ten macros, started through the TAP with the
# instructions of the test description
IR_SIM_FILES_bist = +incdir+$(IR_ACTIVITY) tests/netlist/bist_tap_tb.sv tests/netlist/bist_window.sv
IR_SIM_TOPS_bist = bist_tap_tb bist_window
IR_SIM_ARGS_bist =
IR_SCOPE_bist = bist_tap_tb/dut
IR_WINDOW_bist = BIST WINDOW
IR_SIM_PREPARE_bist = python3 scripts/test_description_svh.py tap $(TEST_DESCRIPTION) $(IR_ACTIVITY)/bist_tap.svh

$(IR_ACTIVITY)/storm.saif: tb/tre_tb.sv $(wildcard tb/*.svh)
$(IR_ACTIVITY)/bist.saif: tests/netlist/bist_tap_tb.sv $(TEST_DESCRIPTION)

$(IR_ACTIVITY)/%.saif: $(CELL_MODELS) $(IR_NETLIST) tests/netlist/%_window.sv
	@mkdir -p $(IR_ACTIVITY)
	@rm -f $@
	$(IR_SIM_PREPARE_$*)
	@{ for model in $(CELL_MODELS); do echo "-v $$model"; done; \
	  for file in $(IR_SIM_MODELS) $(IR_NETLIST) $(IR_SIM_FILES_$*); do echo $$file; done; } > $(IR_ACTIVITY)/$*.f
	taskset -c $(IR_CPUS) $(call SIM_NETLIST,$(IR_ACTIVITY)/$*.f,$(IR_SIM_TOPS_$*)) $(IR_SIM_ARGS_$*) \
		> $(IR_ACTIVITY)/$*.window.log 2>&1; \
	from=$$(sed -n 's/^$(IR_WINDOW_$*) from \([0-9]*\) ps$$/\1/p' $(IR_ACTIVITY)/$*.window.log); \
	to=$$(sed -n 's/^$(IR_WINDOW_$*) to \([0-9]*\) ps$$/\1/p' $(IR_ACTIVITY)/$*.window.log); \
	if [ -z "$$from" ] || [ -z "$$to" ] || grep -q 'BENCH FAIL\|BIST TAP FAIL' $(IR_ACTIVITY)/$*.window.log; then \
		echo "IR FAIL: no $* window in $(IR_ACTIVITY)/$*.window.log"; tail -3 $(IR_ACTIVITY)/$*.window.log; exit 1; fi; \
	taskset -c $(IR_CPUS) $(call SIM_NETLIST,$(IR_ACTIVITY)/$*.f,$(IR_SIM_TOPS_$*)) $(IR_SIM_ARGS_$*) \
		$(call SIM_SAIF,$@.part,$(IR_SCOPE_$*),$$from) > $(IR_ACTIVITY)/$*.log 2>&1; \
	if ! grep -qx "$(IR_WINDOW_$*) from $$from ps" $(IR_ACTIVITY)/$*.log \
		|| ! grep -qx "$(IR_WINDOW_$*) to $$to ps" $(IR_ACTIVITY)/$*.log || [ ! -s $@.part ]; then \
		echo "IR FAIL: the $* run with activity left the window $$from to $$to ps"; exit 1; fi; \
	mv $@.part $@; echo "Activity $*: $$from to $$to ps of the routed netlist in $@"

ir-activity: $(IR_ACTIVITY)/storm.saif $(IR_ACTIVITY)/bist.saif

ir: $(IR_ACTIVITY)/storm.saif $(IR_ACTIVITY)/bist.saif
	@mkdir -p $(IR_OUT)
	IR_DEF=$(IR_DEF) IR_SPEF=$(IR_SPEF) IR_MESSAGES=$(PNR_MESSAGES) IR_SOURCES=$(IR_SOURCES) IR_OUT=$(IR_OUT) \
	IR_LEFS='$(IR_LEFS)' IR_LIBS='$(IR_LIBS)' IR_RC=$(IR_PLATFORM)/setRC.tcl \
	IR_LIMITS=signoff/tre_slice.limits.toml IR_UNJOINED=$(IR_UNJOINED) \
	IR_SDC_STORM=constraints/func.sdc IR_SDC_BIST=constraints/bist.sdc \
	IR_SAIF_STORM=$(IR_ACTIVITY)/storm.saif IR_SCOPE_STORM=$(IR_SCOPE_storm) \
	IR_SAIF_BIST=$(IR_ACTIVITY)/bist.saif IR_SCOPE_BIST=$(IR_SCOPE_bist) \
		taskset -c $(IR_CPUS) $(PNR_SCRIPT) -threads $(IR_THREADS) \
		scripts/ir_drop.tcl > $(IR_OUT)/ir.log 2>&1; \
		status=$$?; grep -E '^(Feed|Activity|Load|Larger|Unjoined|Listed|No activity|IR |FIGURE)' $(IR_OUT)/ir.log; \
		grep -m 5 -E '^\[ERROR|^Error' $(IR_OUT)/ir.log; exit $$status

.PHONY: ir ir-activity
