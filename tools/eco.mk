# Synthesis and equivalence of the ECO (release 1.1), on the patched RTL
# Included by the top Makefile after eco/eco.mk.

$(ECO_SYNTH): tools/synth.tcl $(ECO_SRC)/rtl.txt $(wildcard constraints/*.sdc)
	@mkdir -p $(ECO_SYNTH_DIR)
	$(PINNED) gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl \
		$(ECO_SYNTH_DIR) $(SYNTH_SDC) $(THREADS) '$(SYNTH_VT)' $(ECO_RTL) 2> $(ECO_SYNTH_DIR)/synth.log \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH)

# The ECO's routed netlist against the patched RTL
ECO_EQ_DIR = $(realpath build)/eco/eqcheck

$(ECO_DIR)/eqcheck/reference.v: $(ECO_SRC)/rtl.txt
	@mkdir -p $(ECO_DIR)/eqcheck
	gatesyn ref --top tre_slice $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
		--findings $(ECO_DIR)/eqcheck/reference.found -o $@ $(ECO_RTL) 2> $(ECO_DIR)/eqcheck/reference.log

$(ECO_DIR)/eqcheck/routed.v: $(ECO_FINAL_DEF) tools/eqcheck/netlist.tcl
	@mkdir -p $(ECO_DIR)/eqcheck
	NETLIST_DEF=$(ECO_FINAL_DEF) NETLIST_LEFS='$(EQ_LEFS)' NETLIST_OUT=$@ \
		$(PINNED) openroad -exit -no_init -no_splash -threads $(THREADS) tools/eqcheck/netlist.tcl \
		> $(ECO_DIR)/eqcheck/netlist.log

eco-equiv: $(ECO_DIR)/eqcheck/routed.v $(ECO_DIR)/eqcheck/reference.v $(ECO_SYNTH)
	tclsh tools/eqcheck/prepare.tcl $(ECO_EQ_DIR)/routed $(ECO_DIR)/eqcheck/routed.v $(ECO_DIR)/eqcheck/reference.v \
		$(ECO_SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(ECO_EQ_DIR)/routed && $(PINNED) eqcheck --config job.yaml

.PHONY: eco-synth eco-equiv
