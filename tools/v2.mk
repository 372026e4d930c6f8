# Equivalence of release 2.0's routed netlist, on the patched RTL
# Included by the top Makefile after layout/release.mk.

V2_EQ_DIR = $(realpath build)/v2/eqcheck

$(V2_DIR)/eqcheck/routed.v: $(V2_FINAL_DEF) tools/eqcheck/netlist.tcl
	@mkdir -p $(V2_DIR)/eqcheck
	NETLIST_DEF=$(V2_FINAL_DEF) NETLIST_LEFS='$(EQ_LEFS)' NETLIST_OUT=$@ \
		$(PINNED) openroad -exit -no_init -no_splash -threads $(THREADS) tools/eqcheck/netlist.tcl \
		> $(V2_DIR)/eqcheck/netlist.log

v2-equiv: $(V2_DIR)/eqcheck/routed.v $(ECO_DIR)/eqcheck/reference.v $(ECO_SYNTH)
	tclsh tools/eqcheck/prepare.tcl $(V2_EQ_DIR)/routed $(V2_DIR)/eqcheck/routed.v $(ECO_DIR)/eqcheck/reference.v \
		$(ECO_SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(V2_EQ_DIR)/routed && $(PINNED) eqcheck --config job.yaml

.PHONY: v2-equiv
