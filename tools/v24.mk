# Equivalence of release 2.4's routed netlist against release 2.2's RTL
# Included by the top Makefile after crosstalk/crosstalk.mk.

V24_EQ_DIR = $(realpath build)/v24/eqcheck

$(V24_DIR)/eqcheck/routed.v: $(V24_FINAL_DEF) tools/eqcheck/netlist.tcl
	@mkdir -p $(V24_DIR)/eqcheck
	NETLIST_DEF=$(V24_FINAL_DEF) NETLIST_LEFS='$(EQ_LEFS)' NETLIST_OUT=$@ \
		$(PINNED) openroad -exit -no_init -no_splash -threads $(THREADS) tools/eqcheck/netlist.tcl \
		> $(V24_DIR)/eqcheck/netlist.log

v24-equiv: $(V24_DIR)/eqcheck/routed.v $(V22_DIR)/eqcheck/reference.v $(V22_NETLIST)
	tclsh tools/eqcheck/prepare.tcl $(V24_EQ_DIR)/routed $(V24_DIR)/eqcheck/routed.v $(V22_DIR)/eqcheck/reference.v \
		$(V22_SYNTH_DIR)/stages $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
	cd $(V24_EQ_DIR)/routed && $(PINNED) eqcheck --config job.yaml

.PHONY: v24-equiv
