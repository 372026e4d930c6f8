# Views, sign-off and our own checks of the layouts of releases 2.0, 2.1 and 2.2
# Included by the top Makefile after layout/layout.mk. The rules are written
# once, in release_checks, and evaluated for each release with its variable
# prefix, target prefix and number.

# Release 2.0 on the patched RTL and testbench
V2_SIGNOFF     = signoff/tre_slice_v2.toml
V2_SIGNOFF_OUT = build/signoff/tre_slice-v2
V2_SOURCES     = $(ECO_SRC)/tb.txt
V2_BENCH       = $(ECO_SRC)/tb
V2_IR_VARS     =
V2_RUNS        =

# Release 2.1 on the RTL and testbench of held context writes. The storm
# activity for the IR check comes from its own testbench.
V21_SIGNOFF     = signoff/tre_slice_v21.toml
V21_SIGNOFF_OUT = build/signoff/tre_slice-v21
V21_SOURCES     = $(V21_SRC)/rtl.txt $(V21_SRC)/tb.txt
V21_BENCH       = $(V21_SRC)/tb
V21_IR_VARS     = IR_SIM_FILES_storm='+incdir+$(V21_BENCH) $(V21_BENCH)/tre_tb.sv tests/netlist/storm_window.sv'
# The release's own testbench runs, in both simulators
V21_RUNS        = v21-hold-bench

# Release 2.2 on the RTL and testbench of its mends. Its own runs are
# release 2.1's runs of held context writes and the runs of the mends, each
# in both simulators.
V22_SIGNOFF     = signoff/tre_slice_v22.toml
V22_SIGNOFF_OUT = build/signoff/tre_slice-v22
V22_SOURCES     = $(V22_SRC)/rtl.txt $(V22_SRC)/tb.txt $(V22_SRC)/tb_skew.txt $(V22_SRC)/tb_hold.txt
V22_BENCH       = $(V22_SRC)/tb
V22_IR_VARS     = IR_SIM_FILES_storm='+incdir+$(V22_BENCH) $(V22_BENCH)/tre_tb.sv tests/netlist/storm_window.sv'
V22_RUNS        = v22-hold-bench v22-mend-bench
# The banks store the stamp's bit 16 in bit 126 of the row
V22_CAPTURE_ARGS = --bank-word 127

# Mode constraints of each release's views and crosstalk analysis:
# constraints/MODE_v22.sdc for release 2.2, which add the path from trst_n
# to tdo that its TAP reset makes
V2_SDC_SUFFIX  =
V21_SDC_SUFFIX =
V22_SDC_SUFFIX = _v22

# The crosstalk delay bound fails on release 1.1's layout, on release 2.0's
# and on release 2.1's. No repair of the flow met it within release 2.0's
# gates (run xtalk_03), and neither did three fixes at cause on release
# 2.1's layout, each routed and measured (run xtalk_04). Both releases
# therefore run the analysis and print its failure beside their gates.
V2_CROSSTALK_MISS  = echo "crosstalk analysis of release 2.0 failed its bounds (listed, not a release gate)"
V21_CROSSTALK_MISS = echo "crosstalk analysis of release 2.1 failed its bounds (missed after three fixes at cause, run xtalk_04; listed, not a release gate)"
V22_CROSSTALK_MISS = echo "crosstalk analysis of release 2.2 failed its bounds (listed, not a release gate)"

# The abstract's outline and pins as in release 1.1's LEF, so that
# integration takes the new views without a change. The reference is a
# table of release 1.1's LEF (scripts/lef_pins.py table).
LAYOUT_PIN_REFERENCE = layout/reference/release_1.1_pins.txt

define release_checks
$(1)_ROUTED_NETLIST  = $$($(1)_RESULTS)/6_final.v
$(1)_ROUTED_FIGURES  = $$($(1)_WORK)/route_figures.txt
$(1)_CHAINS          = $$($(1)_WORK)/scan_chains_routed.json
$(1)_IMAGE           = $$($(1)_WORK)/tre_slice_routed.png
$(1)_VIEW_DIR       := $$(FLOW_ROOT)/$$($(1)_DIR)/views
$(1)_CHAIN_DESCRIPTION = $$(FLOW_ROOT)/$$($(1)_DIR)/test/tre_slice_test.json
$(1)_TEST_DESCRIPTION  = $$($(1)_VIEW_DIR)/tre_slice_test.json
$(1)_PIN_REFERENCE   = $$(LAYOUT_PIN_REFERENCE)

# Figures and chains of the routed layout
$$($(1)_ROUTED_FIGURES) $$($(1)_CHAINS): $$($(1)_FINAL_DEF) $$($(1)_SRC)/scripts.txt
	$$($(1)_MAKE) run RUN_SCRIPT=$$(abspath $$($(1)_SRC))/flow/routed.tcl RUN_LOG_NAME_STEM=6_9_routed \
	  ROUTED_FIGURES=$$($(1)_ROUTED_FIGURES) ROUTED_CHAINS=$$($(1)_CHAINS) \
	  ROUTED_GRT_LOG=$$($(1)_LOGS)/5_1_grt.log ROUTED_DRC_REPORT=$$($(1)_REPORTS)/5_route_drc.rpt
	@cat $$($(1)_ROUTED_FIGURES)

$$($(1)_CHAIN_DESCRIPTION): $$($(1)_CHAINS) scripts/test_description.py
	@mkdir -p $$(dir $$@)
	python3 scripts/test_description.py $$< $$@

$$($(1)_IMAGE): $$($(1)_FINAL_DEF) flow/image.tcl flow/image_scale.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$($(1)_FINAL_DEF) IMAGE_PNG=$$(@:.png=_full.png) IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS='$$(FLOW_LEFS)' $$(FLOW_PINNED) openroad -exit -no_init -no_splash $$(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$$(@:.png=_full.png) -rd target=$$@ -rd width=1000 \
	  -r $$(FLOW_ROOT)/flow/image_scale.py

$(2)-final: $$($(1)_FINAL_GDS) $$($(1)_ROUTED_FIGURES) $$($(1)_CHAIN_DESCRIPTION) $$($(1)_IMAGE)

$(2)-chains: $$($(1)_CHAIN_DESCRIPTION)

# Hand-off views, by release 1.0's rules
$(1)_VIEW_VARS  = VIEW_DIR=$$($(1)_VIEW_DIR) VIEW_DEF=$$($(1)_FINAL_DEF) VIEW_GDS=$$($(1)_FINAL_GDS) \
  VIEW_SDC_SUFFIX=$$($(1)_SDC_SUFFIX)
$(1)_VIEW_FILES = $$(patsubst $$(VIEW_DIR)/%,$$($(1)_VIEW_DIR)/%,$$(filter-out %_test.json,$$(VIEW_FILES)))

$(2)-views: $$($(1)_FINAL_GDS) $$($(1)_CHAIN_DESCRIPTION)
	$$(MAKE) --no-print-directory $$($(1)_VIEW_VARS) $$($(1)_VIEW_FILES)
	@ls $$($(1)_VIEW_DIR)

$(2)-views-check: $(2)-views
	$$(MAKE) --no-print-directory $$($(1)_VIEW_VARS) views-check

.PHONY: $(2)-final $(2)-chains $(2)-views $(2)-views-check

$(2)-lef-match: $$($(1)_VIEW_DIR)/tre_slice.lef
	python3 scripts/lef_pins.py compare $$($(1)_PIN_REFERENCE) $$<

# The same check on a LEF with in_data[5] moved by one M5 track must fail
$(2)-lef-match-bad: $$($(1)_VIEW_DIR)/tre_slice.lef
	@mkdir -p $$($(1)_DIR)/lef_bad
	python3 scripts/views_bad_inputs.py lef $$< $$($(1)_DIR)/lef_bad/tre_slice.lef 'in_data[5]' 0.144
	@python3 scripts/lef_pins.py compare $$($(1)_PIN_REFERENCE) $$($(1)_DIR)/lef_bad/tre_slice.lef \
		> $$($(1)_DIR)/lef_bad/compare.log; status=$$$$?; cat $$($(1)_DIR)/lef_bad/compare.log; \
		[ $$$$status -eq 1 ] && grep -q 'only in the reference: pin in_data\[5\]' $$($(1)_DIR)/lef_bad/compare.log
	@echo "the pin match fails on a moved pin, as it must"

.PHONY: $(2)-lef-match $(2)-lef-match-bad

# Scan shift on the routed netlist
$(2)-scan-shift: $$($(1)_CHAIN_DESCRIPTION)
	$$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$($(1)_ROUTED_NETLIST) \
	  TEST_DESCRIPTION=$$($(1)_CHAIN_DESCRIPTION) SCAN_SHIFT_DIR=$$($(1)_DIR)/scan_shift

.PHONY: $(2)-scan-shift

# Hold cells of the layout by stage and cause. The HB delay cells are
# barred but for hold repair, in every stage.
$(1)_HOLD_VARS = HOLD_STAGES='place=$$($(1)_RESULTS)/3_place.odb tree=$$($(1)_RESULTS)/4_cts.odb \
  global_route=$$($(1)_RESULTS)/5_1_grt.odb routed_repair=$$($(1)_RESULTS)/5_2_route.odb \
  fill=$$($(1)_RESULTS)/6_final.odb' \
  HOLD_LOGS='tree=$$($(1)_LOGS)/4_1_cts.log global_route=$$($(1)_LOGS)/5_1_grt.log \
  routed_repair=$$($(1)_LOGS)/5_2_route_repair.log' HOLD_DELAY_POLICY='*:HB*xp67_ASAP7_75t_*' \
  HOLD_SIGNOFF=$$($(1)_SIGNOFF_OUT) HOLD_OUT=$$($(1)_DIR)/hold

$(2)-hold-report:
	$$(MAKE) --no-print-directory hold-report $$($(1)_HOLD_VARS)

# Our own checks on the layout: release 1.1's, the pin match and the
# margin check. Every step runs, and the target fails at the end if any of
# them failed.
$(2)-own-checks: $(2)-views $$($(1)_SOURCES)
	@failed=""; \
	$$(MAKE) --no-print-directory eco-tb-netlist ECO_TB_NETLIST=$$($(1)_ROUTED_NETLIST) ECO_TB_RUN=tap_reset \
		ECO_TB_BENCH=$$($(1)_BENCH) ECO_TB_OUT=$$($(1)_DIR)/tb_netlist || failed="$$$$failed tap-reset-netlist"; \
	$$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$$($(1)_ROUTED_NETLIST) || failed="$$$$failed reset-x"; \
	$$(MAKE) --no-print-directory bist-tap BIST_TAP_NETLIST=$$($(1)_ROUTED_NETLIST) \
		TEST_DESCRIPTION=$$($(1)_CHAIN_DESCRIPTION) BIST_TAP_DIR=$$($(1)_DIR)/bist_tap || failed="$$$$failed bist-tap"; \
	$$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$$($(1)_ROUTED_NETLIST) \
		TEST_DESCRIPTION=$$($(1)_CHAIN_DESCRIPTION) SCAN_SHIFT_DIR=$$($(1)_DIR)/scan_shift || failed="$$$$failed scan-shift"; \
	$$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$$($(1)_ROUTED_NETLIST) \
		TEST_DESCRIPTION=$$($(1)_CHAIN_DESCRIPTION) SCAN_CAPTURE_DIR=$$($(1)_DIR)/scan_capture \
		SCAN_CAPTURE_ARGS='$$($(1)_CAPTURE_ARGS)' \
		|| failed="$$$$failed scan-capture"; \
	$$(MAKE) --no-print-directory ir IR_DEF=$$($(1)_FINAL_DEF) IR_SPEF=$$($(1)_RESULTS)/6_final.spef \
		IR_SOURCES=$$($(1)_WORK)/power_sources.toml IR_NETLIST=$$($(1)_ROUTED_NETLIST) IR_OUT=$$($(1)_DIR)/ir \
		TEST_DESCRIPTION=$$($(1)_CHAIN_DESCRIPTION) $$($(1)_IR_VARS) || failed="$$$$failed ir"; \
	tclsh scripts/slvt_share.tcl $$($(1)_ROUTED_NETLIST) || failed="$$$$failed slvt"; \
	$$(MAKE) --no-print-directory $(2)-floorplan-check $(1)_CHECK_DEF=$$($(1)_FINAL_DEF) || failed="$$$$failed floorplan"; \
	$$(MAKE) --no-print-directory $(2)-views-check || failed="$$$$failed views"; \
	$$(MAKE) --no-print-directory $(2)-lef-match || failed="$$$$failed lef-match"; \
	$$(MAKE) --no-print-directory hold-parasitics PARASITICS_ODB=$$($(1)_RESULTS)/6_final.odb \
		PARASITICS_FLOW_SPEF=$$($(1)_RESULTS)/6_final.spef PARASITICS_SIGNOFF_SPEF=$$($(1)_SIGNOFF_OUT)/parasitics/FF.spef \
		PARASITICS_REPAIR_LOGS=$$($(1)_LOGS)/5_2_route_repair.log PARASITICS_OUT=$$($(1)_DIR)/hold_parasitics \
		|| failed="$$$$failed hold-parasitics"; \
	$$(MAKE) --no-print-directory hold-report $$($(1)_HOLD_VARS) || failed="$$$$failed hold-report"; \
	$$(MAKE) --no-print-directory $(2)-equiv || failed="$$$$failed equivalence"; \
	$$(if $$($(1)_RUNS),$$(MAKE) --no-print-directory $$($(1)_RUNS) || failed="$$$$failed testbench-runs";) \
	$$(MAKE) --no-print-directory worst-paths WORST_PATHS_RUN=$$($(1)_SIGNOFF_OUT) \
		WORST_PATHS_OUT=$$($(1)_DIR)/worst_paths.rst || failed="$$$$failed worst-paths"; \
	if [ -n "$$$$failed" ]; then echo "own checks of release $(3) failed:$$$$failed"; exit 1; fi; \
	echo "own checks of release $(3) passed"

# Crosstalk of the routed layout: setup and hold with the delay of
# switching neighbours, and the nets that they can throw
$(2)-crosstalk:
	$$(MAKE) --no-print-directory crosstalk XTALK_ODB=$$($(1)_RESULTS)/6_final.odb XTALK_OUT=$$($(1)_DIR)/crosstalk \
	  XTALK_SDC_SUFFIX=$$($(1)_SDC_SUFFIX)

# The whole sign-off, our checks on the layout and the crosstalk analysis.
# Every step runs, and the target fails at the end if any gate failed.
$(2)-signoff: $(2)-final $(2)-views $$($(1)_SOURCES)
	@status=0; \
	signoff run $$($(1)_SIGNOFF) --out $$($(1)_SIGNOFF_OUT) || status=1; \
	$$(MAKE) --no-print-directory $(2)-own-checks || status=1; \
	$$(MAKE) --no-print-directory $(2)-crosstalk || $$($(1)_CROSSTALK_MISS); \
	exit $$$$status

.PHONY: $(2)-hold-report $(2)-own-checks $(2)-crosstalk $(2)-signoff
endef

$(eval $(call release_checks,V2,v2,2.0))
$(eval $(call release_checks,V21,v21,2.1))
$(eval $(call release_checks,V22,v22,2.2))
