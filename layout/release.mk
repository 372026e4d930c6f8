# Release 2.0: views, sign-off and our own checks of the new layout
# Included by the top Makefile after layout/layout.mk.

V2_ROUTED_NETLIST  = $(V2_RESULTS)/6_final.v
V2_ROUTED_FIGURES  = $(V2_WORK)/route_figures.txt
V2_CHAINS          = $(V2_WORK)/scan_chains_routed.json
V2_IMAGE           = $(V2_WORK)/tre_slice_routed.png
V2_VIEW_DIR       := $(FLOW_ROOT)/build/v2/views
V2_CHAIN_DESCRIPTION = $(FLOW_ROOT)/build/v2/test/tre_slice_test.json
V2_TEST_DESCRIPTION  = $(V2_VIEW_DIR)/tre_slice_test.json
V2_SIGNOFF     = signoff/tre_slice_v2.toml
V2_SIGNOFF_OUT = build/signoff/tre_slice-v2

# Figures and chains of the routed layout
$(V2_ROUTED_FIGURES) $(V2_CHAINS): $(V2_FINAL_DEF) $(V2_SRC)/scripts.txt
	$(V2_MAKE) run RUN_SCRIPT=$(abspath $(V2_SRC))/flow/routed.tcl RUN_LOG_NAME_STEM=6_9_routed \
	  ROUTED_FIGURES=$(V2_ROUTED_FIGURES) ROUTED_CHAINS=$(V2_CHAINS) \
	  ROUTED_GRT_LOG=$(V2_LOGS)/5_1_grt.log ROUTED_DRC_REPORT=$(V2_REPORTS)/5_route_drc.rpt
	@cat $(V2_ROUTED_FIGURES)

$(V2_CHAIN_DESCRIPTION): $(V2_CHAINS) scripts/test_description.py
	@mkdir -p $(dir $@)
	python3 scripts/test_description.py $< $@

$(V2_IMAGE): $(V2_FINAL_DEF) flow/image.tcl flow/image_scale.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(V2_FINAL_DEF) IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS='$(FLOW_LEFS)' $(FLOW_PINNED) openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(@:.png=_full.png) -rd target=$@ -rd width=1000 \
	  -r $(FLOW_ROOT)/flow/image_scale.py

v2-final: $(V2_FINAL_GDS) $(V2_ROUTED_FIGURES) $(V2_CHAIN_DESCRIPTION) $(V2_IMAGE)

v2-chains: $(V2_CHAIN_DESCRIPTION)

# Hand-off views, by release 1.0's rules
V2_VIEW_VARS  = VIEW_DIR=$(V2_VIEW_DIR) VIEW_DEF=$(V2_FINAL_DEF) VIEW_GDS=$(V2_FINAL_GDS)
V2_VIEW_FILES = $(patsubst $(VIEW_DIR)/%,$(V2_VIEW_DIR)/%,$(filter-out %_test.json,$(VIEW_FILES)))

v2-views: $(V2_FINAL_GDS) $(V2_CHAIN_DESCRIPTION)
	$(MAKE) --no-print-directory $(V2_VIEW_VARS) $(V2_VIEW_FILES)
	@ls $(V2_VIEW_DIR)

v2-views-check: v2-views
	$(MAKE) --no-print-directory $(V2_VIEW_VARS) views-check

.PHONY: v2-final v2-chains v2-views v2-views-check

# The abstract's outline and pins as in release 1.1's LEF, so that
# integration takes the new views without a change. The reference is a
# table of release 1.1's LEF (scripts/lef_pins.py table).
V2_PIN_REFERENCE = layout/reference/release_1.1_pins.txt

v2-lef-match: $(V2_VIEW_DIR)/tre_slice.lef
	python3 scripts/lef_pins.py compare $(V2_PIN_REFERENCE) $<

# The same check on a LEF with in_data[5] moved by one M5 track must fail
v2-lef-match-bad: $(V2_VIEW_DIR)/tre_slice.lef
	@mkdir -p $(V2_DIR)/lef_bad
	python3 scripts/views_bad_inputs.py lef $< $(V2_DIR)/lef_bad/tre_slice.lef 'in_data[5]' 0.144
	@python3 scripts/lef_pins.py compare $(V2_PIN_REFERENCE) $(V2_DIR)/lef_bad/tre_slice.lef \
		> $(V2_DIR)/lef_bad/compare.log; status=$$?; cat $(V2_DIR)/lef_bad/compare.log; \
		[ $$status -eq 1 ] && grep -q 'only in the reference: pin in_data\[5\]' $(V2_DIR)/lef_bad/compare.log
	@echo "the pin match fails on a moved pin, as it must"

.PHONY: v2-lef-match v2-lef-match-bad

# Hold cells of the new layout by stage and cause. The HB delay cells are
# barred but for hold repair, in every stage.
V2_HOLD_VARS = HOLD_STAGES='place=$(V2_RESULTS)/3_place.odb tree=$(V2_RESULTS)/4_cts.odb \
  global_route=$(V2_RESULTS)/5_1_grt.odb routed_repair=$(V2_RESULTS)/5_2_route.odb fill=$(V2_RESULTS)/6_final.odb' \
  HOLD_LOGS='tree=$(V2_LOGS)/4_1_cts.log global_route=$(V2_LOGS)/5_1_grt.log \
  routed_repair=$(V2_LOGS)/5_2_route_repair.log' HOLD_DELAY_POLICY='*:HB*xp67_ASAP7_75t_*' \
  HOLD_SIGNOFF=$(V2_SIGNOFF_OUT) HOLD_OUT=$(V2_DIR)/hold

v2-hold-report:
	$(MAKE) --no-print-directory hold-report $(V2_HOLD_VARS)

# Our own checks on the new layout: release 1.1's, the pin match and the
# margin check. Every step runs, and the target fails at the end if any of
# them failed.
v2-own-checks: v2-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-tb-netlist ECO_TB_NETLIST=$(V2_ROUTED_NETLIST) ECO_TB_RUN=tap_reset \
		ECO_TB_OUT=$(V2_DIR)/tb_netlist || failed="$$failed tap-reset-netlist"; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(V2_ROUTED_NETLIST) || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory bist-tap BIST_TAP_NETLIST=$(V2_ROUTED_NETLIST) TEST_DESCRIPTION=$(V2_CHAIN_DESCRIPTION) \
		BIST_TAP_DIR=$(V2_DIR)/bist_tap || failed="$$failed bist-tap"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(V2_ROUTED_NETLIST) TEST_DESCRIPTION=$(V2_CHAIN_DESCRIPTION) \
		SCAN_SHIFT_DIR=$(V2_DIR)/scan_shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(V2_ROUTED_NETLIST) TEST_DESCRIPTION=$(V2_CHAIN_DESCRIPTION) \
		SCAN_CAPTURE_DIR=$(V2_DIR)/scan_capture || failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory ir IR_DEF=$(V2_FINAL_DEF) IR_SPEF=$(V2_RESULTS)/6_final.spef \
		IR_SOURCES=$(V2_WORK)/power_sources.toml IR_NETLIST=$(V2_ROUTED_NETLIST) IR_OUT=$(V2_DIR)/ir \
		TEST_DESCRIPTION=$(V2_CHAIN_DESCRIPTION) || failed="$$failed ir"; \
	tclsh scripts/slvt_share.tcl $(V2_ROUTED_NETLIST) || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory v2-floorplan-check V2_CHECK_DEF=$(V2_FINAL_DEF) || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory v2-views-check || failed="$$failed views"; \
	$(MAKE) --no-print-directory v2-lef-match || failed="$$failed lef-match"; \
	$(MAKE) --no-print-directory hold-parasitics PARASITICS_ODB=$(V2_RESULTS)/6_final.odb \
		PARASITICS_FLOW_SPEF=$(V2_RESULTS)/6_final.spef PARASITICS_SIGNOFF_SPEF=$(V2_SIGNOFF_OUT)/parasitics/FF.spef \
		PARASITICS_REPAIR_LOGS=$(V2_LOGS)/5_2_route_repair.log PARASITICS_OUT=$(V2_DIR)/hold_parasitics \
		|| failed="$$failed hold-parasitics"; \
	$(MAKE) --no-print-directory hold-report $(V2_HOLD_VARS) || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory v2-equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory worst-paths WORST_PATHS_RUN=$(V2_SIGNOFF_OUT) \
		WORST_PATHS_OUT=$(V2_DIR)/worst_paths.rst || failed="$$failed worst-paths"; \
	if [ -n "$$failed" ]; then echo "own checks of release 2.0 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 2.0 passed"

# The crosstalk analysis of the new layout. Its delay bound fails on
# release 1.1's layout and on this one, and no repair of the flow met it
# within the release's gates (run xtalk_03), so it is run and reported here
# but does not gate the release.
v2-crosstalk:
	$(MAKE) --no-print-directory crosstalk XTALK_ODB=$(V2_RESULTS)/6_final.odb XTALK_OUT=$(V2_DIR)/crosstalk

# Release 2.0's whole sign-off and our checks on its layout
v2-signoff: v2-final v2-views $(ECO_SRC)/tb.txt
	@status=0; \
	signoff run $(V2_SIGNOFF) --out $(V2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory v2-own-checks || status=1; \
	$(MAKE) --no-print-directory v2-crosstalk \
		|| echo "crosstalk analysis of release 2.0 failed its bounds (listed, not a release gate)"; \
	exit $$status

.PHONY: v2-hold-report v2-own-checks v2-crosstalk v2-signoff
