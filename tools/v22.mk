# Synthesis and equivalence of release 2.2, on the RTL of the mends of release 2.1
# Included by the top Makefile after layout/release.mk.

$(V22_NETLIST): tools/synth.tcl $(V22_SRC)/rtl.txt $(wildcard constraints/*.sdc)
	@mkdir -p $(V22_SYNTH_DIR)
	$(PINNED) gatesyn --run-record $(V22_SYNTH_DIR)/synth.run.json tools/synth.tcl \
		$(V22_SYNTH_DIR) $(V22_SDC) $(THREADS) '$(SYNTH_VT)' $(V22_RTL) 2> $(V22_SYNTH_DIR)/synth.log \
		|| { tail -20 $(V22_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(V22_SYNTH_DIR)/synth.log
	@cat $(V22_SYNTH_DIR)/cells_by_unit.txt

v22-synth: $(V22_NETLIST)

.PHONY: v22-synth

# Release 2.2's routed netlist against its RTL
V22_EQ_DIR = $(realpath build)/v22/eqcheck

$(V22_DIR)/eqcheck/reference.v: $(V22_SRC)/rtl.txt
	@mkdir -p $(V22_DIR)/eqcheck
	gatesyn ref --top tre_slice $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
		--findings $(V22_DIR)/eqcheck/reference.found -o $@ $(V22_RTL) 2> $(V22_DIR)/eqcheck/reference.log

$(V22_DIR)/eqcheck/routed.v: $(V22_FINAL_DEF) tools/eqcheck/netlist.tcl
	@mkdir -p $(V22_DIR)/eqcheck
	NETLIST_DEF=$(V22_FINAL_DEF) NETLIST_LEFS='$(EQ_LEFS)' NETLIST_OUT=$@ \
		$(PINNED) openroad -exit -no_init -no_splash -threads $(THREADS) tools/eqcheck/netlist.tcl \
		> $(V22_DIR)/eqcheck/netlist.log

v22-equiv: $(V22_DIR)/eqcheck/routed.v $(V22_DIR)/eqcheck/reference.v $(V22_NETLIST)
	tclsh tools/eqcheck/prepare.tcl $(V22_EQ_DIR)/routed $(V22_DIR)/eqcheck/routed.v $(V22_DIR)/eqcheck/reference.v \
		$(V22_SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(V22_EQ_DIR)/routed && $(PINNED) eqcheck --config job.yaml

.PHONY: v22-equiv
