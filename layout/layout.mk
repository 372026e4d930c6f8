# Layouts of releases 2.0, 2.1 and 2.2 by the flow of release 2.0
# Included by the top Makefile after eco/eco.mk, tools/eco.mk and
# writeback/writeback.mk. The rules are written once, in release_layout,
# and evaluated for each release with its variable and target prefixes.

# Release 2.0: release 1.1's design, from the patched RTL
V2_DIR     := build/v2
V2_CONFIG  := $(FLOW_ROOT)/layout/config.mk
V2_SETTINGS = $(V2_CONFIG)
V2_NETLIST := $(ECO_SYNTH)

# Release 2.1: the RTL of held context writes (writeback/), synthesized by
# tools/v21.mk. Its reset synchronizers instantiate their multiplexers as
# kit cells, so config21.mk leaves out the flow's edit of them.
V21_DIR       := build/v21
V21_CONFIG    := $(FLOW_ROOT)/layout/config21.mk
V21_SETTINGS   = $(V21_CONFIG) $(V2_CONFIG)
V21_SYNTH_DIR := $(V21_DIR)/synth
V21_NETLIST   := $(V21_SYNTH_DIR)/tre_slice.v
V21_RTL        = $(patsubst rtl/%,$(V21_DIR)/src/rtl/%,$(SYNTH_RTL))

# Release 2.2: release 2.1's RTL with the mends of mend/, synthesized by
# tools/v22.mk and laid out with release 2.1's settings
V22_DIR       := build/v22
V22_CONFIG    := $(FLOW_ROOT)/layout/config22.mk
V22_SETTINGS   = $(V22_CONFIG) $(V21_CONFIG) $(V2_CONFIG)
V22_SYNTH_DIR := $(V22_DIR)/synth
V22_NETLIST   := $(V22_SYNTH_DIR)/tre_slice.v
V22_RTL        = $(patsubst rtl/%,$(V22_DIR)/src/rtl/%,$(SYNTH_RTL))

# Layout constraints: release 2.2 adds the path from trst_n to tdo that its
# TAP reset makes
V2_SDC        := $(FLOW_SDC)
V2_SDC_FILES  := $(FLOW_SDC)
V21_SDC       := $(FLOW_SDC)
V21_SDC_FILES := $(FLOW_SDC)
V22_SDC       := constraints/flow_v22.sdc
V22_SDC_FILES := $(V22_SDC) constraints/tdo_reset.sdc $(FLOW_SDC) constraints/tre_slice.sdc

# Release 1.0's barred list; the hold repairs lift it for the HB delay
# cells alone (config.mk)
V2_DONT_USE  = $(FLOW_DONT_USE)
V21_DONT_USE = $(FLOW_DONT_USE)
V22_DONT_USE = $(FLOW_DONT_USE)

# Patched copies of release 1.0's flow and check scripts
LAYOUT_PATCH := layout/scan_scripts.patch

# Hooks up to placement restart the flow from the floorplan, and every
# other hook from the clock tree. Analysis scripts on a finished stage
# restart nothing.
LAYOUT_PLACE_SCRIPTS = $(addprefix layout/,reset_mux.tcl port_reference.tcl scan_swap.tcl scan_mux.tcl tap_gather.tcl)
LAYOUT_ANALYSIS_SCRIPTS = layout/place_timing.tcl
LAYOUT_LATE_SCRIPTS = $(filter-out $(LAYOUT_PLACE_SCRIPTS) $(LAYOUT_ANALYSIS_SCRIPTS),$(wildcard layout/*.tcl))

define release_layout
$(1)_SRC    := $$($(1)_DIR)/src
$(1)_WORK   := $$(FLOW_ROOT)/$$($(1)_DIR)/flow
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/tre_slice/base
$(1)_LOGS    = $$($(1)_WORK)/logs/asap7/tre_slice/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/tre_slice/base

$(1)_MAKE = $$(FLOW_PINNED) $$(MAKE) --no-print-directory -C $$($(1)_WORK) -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) LAYOUT_SCRIPTS=$$(abspath $$($(1)_SRC))/flow \
  NUM_CORES=$$(FLOW_THREADS) SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) DONT_USE_CELLS='$$($(1)_DONT_USE)' OPENROAD_EXE=$$(PNR_EXE) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_SRC)/scripts.txt: $$(wildcard $$(LAYOUT_PATCH)) $$(wildcard flow/* scripts/*)
	rm -rf $$($(1)_SRC)/flow $$($(1)_SRC)/scripts
	mkdir -p $$($(1)_SRC)
	cp -r flow scripts $$($(1)_SRC)/
	$$(if $$(wildcard $$(LAYOUT_PATCH)),cd $$($(1)_SRC) && patch -p1 --no-backup-if-mismatch < $$(CURDIR)/$$(LAYOUT_PATCH))
	find $$($(1)_SRC)/flow $$($(1)_SRC)/scripts -type f | sort > $$@

$(1)_SCRIPTS = $$($(1)_SRC)/scripts.txt $$($(1)_SETTINGS) $$(LAYOUT_PLACE_SCRIPTS)

# Stages, each from the database of the one before
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST) $$($(1)_SDC_FILES)
	rm -rf $$($(1)_WORK)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	cp $$($(1)_NETLIST) $$@

$$($(1)_WORK)/outline.mk: $$($(1)_RESULTS)/1_2_yosys.v flow/outline.tcl $$($(1)_SETTINGS)
	$$($(1)_MAKE) run RUN_SCRIPT=$$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=0_outline \
	  OUTLINE_NETLIST=$$($(1)_RESULTS)/1_2_yosys.v OUTLINE_FILE=$$@.new
	mv $$@.new $$@

$$($(1)_RESULTS)/3_place.odb: $$($(1)_WORK)/outline.mk $$($(1)_SCRIPTS)
	$$($(1)_MAKE) synth
	$$($(1)_MAKE) do-floorplan do-place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(LAYOUT_LATE_SCRIPTS)
	$$($(1)_MAKE) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_MAKE) do-5_1_grt

# The detailed routes are kept apart from the routed repair's result, so
# that each stage's cells can be counted
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(V2_ROUTE_REPAIR)
	$$($(1)_MAKE) do-5_2_route
	cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_detail.odb
	$$($(1)_MAKE) run RUN_SCRIPT=$$(V2_ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_route_repair
	grep -q '^Routed repair written' $$($(1)_LOGS)/5_2_route_repair.log
	$$($(1)_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(1)_FINAL_DEF = $$($(1)_RESULTS)/6_final.def
$(1)_FINAL_GDS = $$($(1)_RESULTS)/6_final.gds

$$($(1)_FINAL_DEF): $$($(1)_RESULTS)/5_route.odb
	$$($(1)_MAKE) do-finish

$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF)
	$$($(1)_MAKE) do-gds

$(2)-place: $$($(1)_RESULTS)/3_place.odb
$(2)-cts: $$($(1)_RESULTS)/4_cts.odb
$(2)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(2)-route: $$($(1)_FINAL_GDS)

.PHONY: $(2)-place $(2)-cts $(2)-grt $(2)-route

# Placed DEF and its chains
$(1)_PLACED = $$($(1)_WORK)/tre_slice_placed.def

$$($(1)_PLACED): $$($(1)_RESULTS)/3_place.odb $$($(1)_SRC)/scripts.txt
	rm -f $$@
	$$($(1)_MAKE) run RUN_SCRIPT=$$(abspath $$($(1)_SRC))/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_placed \
	  PLACED_ODB=$$< PLACED_DEF=$$@ PLACED_FIGURES=$$($(1)_WORK)/place_dp_figures.txt \
	  PLACED_CHAINS=$$($(1)_WORK)/scan_chains.json PLACED_LOG=$$($(1)_LOGS)/3_3_place_gp.log
	test -s $$@

# Floorplan and scan targets, by the patched check, on the placed DEF or
# on another one named ($(1)_CHECK_DEF=$$($(1)_FINAL_DEF) for the routed layout)
$(1)_CHECK_DEF ?= $$($(1)_PLACED)

$(2)-floorplan-check: $$($(1)_CHECK_DEF) $$($(1)_SRC)/scripts.txt
	CHECK_DEF=$$($(1)_CHECK_DEF) CHECK_CONFIG=$$(FLOW_ROOT)/flow/config.mk CHECK_LEFS='$$(FLOW_LEFS)' \
	  $$(FLOW_PINNED) openroad -exit -no_init -no_splash -threads $$(FLOW_THREADS) \
	  $$($(1)_SRC)/scripts/check_floorplan.tcl

.PHONY: $(2)-floorplan-check
endef

$(eval $(call release_layout,V2,v2))
$(eval $(call release_layout,V21,v21))
$(eval $(call release_layout,V22,v22))

# Timing of release 2.1 at placement: the worst setup in func under the
# flow's placement estimates, and the worst end of S1 and the flow-context
# store and its write queue
V21_PLACE_TIMING = $(V21_WORK)/place_timing.txt
V21_PLACE_ENDS = *u_sequencer.s1_* *u_sequencer.staged_* *u_flow_ctx.* *u_probe.ended_* *u_probe.p1_*
V21_PLACE_LIBS = $(filter-out %_FAKE.lib %_250407.lib.gz,$(call view_libs,SS))

$(V21_PLACE_TIMING): $(V21_RESULTS)/3_place.odb layout/place_timing.tcl constraints/func.sdc
	PLACE_TIMING_ODB=$< PLACE_TIMING_SDC=constraints/func.sdc PLACE_TIMING_LIBS='$(V21_PLACE_LIBS)' \
	PLACE_TIMING_ENDS='$(V21_PLACE_ENDS)' PLACE_TIMING_OUT=$@.new PLATFORM_DIR=$(FLOW_PLATFORM) \
	LAYER_PARASITICS_FILE=flow/parasitics.tcl \
		$(FLOW_PINNED) $(PNR_SCRIPT) -threads $(FLOW_THREADS) layout/place_timing.tcl \
		> $(V21_WORK)/place_timing.log 2>&1 || { tail -20 $(V21_WORK)/place_timing.log; exit 1; }
	mv $@.new $@
	@cat $@

v21-place-timing: $(V21_PLACE_TIMING)

.PHONY: v21-place-timing
