# Release 1.1: the TAP reset ECO on the release-1.0 routed layout
# Included by the top Makefile and run from the repository root. The frozen
# RTL and testbench stay as they are; the patches apply to copies.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/tre_slice.v
ECO_RTL        = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL))

# Patched copies: the RTL, the testbench, and the chain tracer of the
# layout scripts, each from its own patch so that a change to one leaves
# the others' products standing
define eco_copy
$(ECO_SRC)/$(1).txt: $(2) $(wildcard $(addsuffix /*,$(3)))
	rm -rf $(addprefix $(ECO_SRC)/,$(3))
	mkdir -p $(ECO_SRC)
	cp -r $(3) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(2)
	find $(addprefix $(ECO_SRC)/,$(3)) -type f | sort > $$@
endef
$(eval $(call eco_copy,rtl,eco/tap_reset_rtl.patch,rtl))
$(eval $(call eco_copy,tb,eco/tap_reset_tb.patch,tb))
$(eval $(call eco_copy,scripts,eco/scan_chain_scripts.patch,flow scripts))

eco-src: $(ECO_SRC)/rtl.txt $(ECO_SRC)/tb.txt $(ECO_SRC)/scripts.txt

.PHONY: eco-src

# Cones of the changed registers from the resynthesized netlist
ECO_REGISTERS := u_tap.state u_tap.tap_reset_reg u_tap.instruction u_tap.control
ECO_CONES     := $(ECO_DIR)/cones.tcl
# The TAP's reset is taken from the release's synchronizer output. Synthesis
# of the patched RTL maps the synchronizer's test-mode multiplexer with a
# consensus term, through which the raw trst_n would reach the new reset
# pins in every mode; the release's multiplexer blocks it when test_mode is
# low. Both cells drive the synchronizer's active-high reset.
ECO_SAME_NETS := u_reset_sync_tck._09_/Y=u_reset_sync_tck._10_/Y

$(ECO_CONES): $(ECO_SYNTH) eco/eco_cones.py
	python3 eco/eco_cones.py $(ECO_SYNTH) $@ $(FLOW_LEFS) -- $(ECO_REGISTERS) -- $(ECO_SAME_NETS)

# The layout ECO runs in a flow folder of its own, from a copy of the
# release-1.0 routed database
ECO_WORK      := $(FLOW_ROOT)/build/eco/flow
ECO_RESULTS    = $(ECO_WORK)/results/asap7/tre_slice/base
ECO_LOGS       = $(ECO_WORK)/logs/asap7/tre_slice/base
ECO_FINAL_DEF  = $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS  = $(ECO_RESULTS)/6_final.gds
ECO_FIGURES    = $(ECO_WORK)/eco_figures.txt
ECO_IMAGE      = $(ECO_WORK)/tre_slice_eco.png
# Hold margin of the ECO's routed repair, above the worst excess of the
# flow's extraction over sign-off's on the release-1.0 layout (9.17 ps at
# one end, make hold-parasitics-released, run eco_01)
ECO_HOLD_MARGIN   ?= 10
ECO_REPAIR_ROUNDS ?= 3

ECO_MAKE = $(FLOW_PINNED) $(MAKE) --no-print-directory -C $(ECO_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' OPENROAD_EXE=$(PNR_EXE)

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_CONES) \
  eco/tap_reset_layout.tcl tools/eco_route.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc
	cp $(FLOW_WORK)/outline.mk $(FLOW_WORK)/power_sources.toml $(ECO_WORK)/
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/tap_reset_layout.tcl RUN_LOG_NAME_STEM=5_9_eco \
	  ECO_CONES=$(abspath $(ECO_CONES)) ECO_ROUTE_HOOKS=$(FLOW_ROOT)/tools/eco_route.tcl \
	  ECO_FIGURES=$(ECO_FIGURES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS)
	grep -q '^ECO layout written' $(ECO_LOGS)/5_9_eco.log

eco-layout: $(ECO_RESULTS)/5_route.odb

.PHONY: eco-layout

# Final database, netlist, parasitics and GDS, as the flow writes them
$(ECO_FINAL_DEF): $(ECO_RESULTS)/5_route.odb
	$(ECO_MAKE) do-finish

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(ECO_MAKE) do-gds

eco-route: $(ECO_FINAL_GDS)

.PHONY: eco-route

# Chains and test description of the ECO layout
ECO_CHAINS    = $(ECO_WORK)/scan_chains_routed.json
ECO_VIEW_DIR := $(FLOW_ROOT)/build/eco/views
# The chains and the TAP alone, which the pattern set and our own checks
# read, and the hand-off description that also names the pattern set
ECO_CHAIN_DESCRIPTION = $(FLOW_ROOT)/build/eco/test/tre_slice_test.json
ECO_TEST_DESCRIPTION = $(ECO_VIEW_DIR)/tre_slice_test.json

$(ECO_CHAINS): $(ECO_FINAL_DEF) $(ECO_SRC)/scripts.txt eco/scan_chains.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/eco/scan_chains.tcl RUN_LOG_NAME_STEM=6_9_chains \
	  ECO_SCAN_TRACE=$(abspath $(ECO_SRC))/flow/scan_trace.tcl ECO_CHAINS=$@
	grep '^chain' $(ECO_LOGS)/6_9_chains.log

$(ECO_CHAIN_DESCRIPTION): $(ECO_CHAINS) scripts/test_description.py
	@mkdir -p $(dir $@)
	python3 scripts/test_description.py $< $@

# Hand-off views of the ECO layout, by the release's own rules
ECO_VIEW_VARS = VIEW_DIR=$(ECO_VIEW_DIR) VIEW_DEF=$(ECO_FINAL_DEF) VIEW_GDS=$(ECO_FINAL_GDS)
ECO_VIEW_FILES = $(patsubst $(VIEW_DIR)/%,$(ECO_VIEW_DIR)/%,$(filter-out %_test.json,$(VIEW_FILES)))

eco-views: $(ECO_FINAL_GDS) $(ECO_CHAIN_DESCRIPTION)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(ECO_VIEW_FILES)
	@ls $(ECO_VIEW_DIR)

eco-views-check: eco-views
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) views-check

.PHONY: eco-views eco-views-check

# Checks of our own on the ECO layout, as for release 1.0, with the new
# reset case of the testbench run on the routed netlist. Every step runs,
# and the target fails at the end if any of them failed.
ECO_NETLIST     = $(ECO_RESULTS)/6_final.v
ECO_SIGNOFF     = signoff/tre_slice_eco.toml
ECO_SIGNOFF_OUT = build/signoff/tre_slice-eco

eco-floorplan-check: $(ECO_FINAL_DEF) $(ECO_SRC)/scripts.txt
	CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_LEFS='$(FLOW_LEFS)' \
	  $(FLOW_PINNED) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  $(ECO_SRC)/scripts/check_floorplan.tcl

eco-own-checks: eco-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-tb-netlist ECO_TB_NETLIST=$(ECO_NETLIST) ECO_TB_RUN=tap_reset \
		ECO_TB_OUT=$(ECO_DIR)/tb_netlist || failed="$$failed tap-reset-netlist"; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(ECO_NETLIST) || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory bist-tap BIST_TAP_NETLIST=$(ECO_NETLIST) TEST_DESCRIPTION=$(ECO_CHAIN_DESCRIPTION) \
		BIST_TAP_DIR=$(ECO_DIR)/bist_tap || failed="$$failed bist-tap"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) TEST_DESCRIPTION=$(ECO_CHAIN_DESCRIPTION) \
		SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(ECO_NETLIST) TEST_DESCRIPTION=$(ECO_CHAIN_DESCRIPTION) \
		SCAN_CAPTURE_DIR=$(ECO_DIR)/scan_capture || failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory ir IR_DEF=$(ECO_FINAL_DEF) IR_SPEF=$(ECO_RESULTS)/6_final.spef \
		IR_NETLIST=$(ECO_NETLIST) IR_OUT=$(ECO_DIR)/ir TEST_DESCRIPTION=$(ECO_CHAIN_DESCRIPTION) || failed="$$failed ir"; \
	tclsh scripts/slvt_share.tcl $(ECO_NETLIST) || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory eco-floorplan-check || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory eco-views-check || failed="$$failed views"; \
	$(MAKE) --no-print-directory hold-report HOLD_STAGES='$(HOLD_STAGES) eco=$(ECO_RESULTS)/6_final.odb' \
		HOLD_LOGS='$(HOLD_LOGS) eco=$(ECO_LOGS)/5_9_eco.log' HOLD_EDITS=eco=$(ECO_FIGURES) \
		HOLD_SIGNOFF=$(ECO_SIGNOFF_OUT) HOLD_OUT=$(ECO_DIR)/hold || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory hold-parasitics-released PAR_ODB=$(ECO_RESULTS)/6_final.odb \
		PAR_FLOW_SPEF=$(ECO_RESULTS)/6_final.spef PAR_SIGNOFF_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef \
		PAR_OUT=$(ECO_DIR)/hold_parasitics/shift || failed="$$failed hold-parasitics"; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory worst-paths WORST_PATHS_RUN=$(ECO_SIGNOFF_OUT) \
		WORST_PATHS_OUT=$(ECO_DIR)/worst_paths.rst || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO passed"

# Release 1.1: the ECO's whole sign-off and our checks on its layout
eco-signoff: eco-views $(ECO_SRC)/tb.txt $(ECO_IMAGE)
	@status=0; \
	signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

.PHONY: eco-floorplan-check eco-own-checks eco-signoff

# The ECO's design description and testbench, for CI
eco-bench-signoff: $(ECO_SRC)/rtl.txt $(ECO_SRC)/tb.txt
	signoff run $(ECO_SIGNOFF) --only design,bench --out build/signoff/ci_eco

.PHONY: eco-bench-signoff

# Picture of the ECO layout
$(ECO_IMAGE): $(ECO_FINAL_DEF) $(FLOW_ROOT)/flow/image.tcl $(FLOW_ROOT)/flow/image_scale.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS='$(FLOW_LEFS)' $(FLOW_PINNED) openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(@:.png=_full.png) -rd target=$@ -rd width=1000 \
	  -r $(FLOW_ROOT)/flow/image_scale.py

eco-image: $(ECO_IMAGE)

.PHONY: eco-image
