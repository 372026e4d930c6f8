# Release 2.0: a new layout of release 1.1's design, from the patched RTL
# Included by the top Makefile after eco/eco.mk and tools/eco.mk, whose
# synthesis of the patched RTL it takes.

V2_DIR     := build/v2
V2_SRC     := $(V2_DIR)/src
V2_WORK    := $(FLOW_ROOT)/build/v2/flow
V2_RESULTS  = $(V2_WORK)/results/asap7/tre_slice/base
V2_LOGS     = $(V2_WORK)/logs/asap7/tre_slice/base
V2_REPORTS  = $(V2_WORK)/reports/asap7/tre_slice/base
V2_CONFIG  := $(FLOW_ROOT)/layout/config.mk
V2_NETLIST := $(ECO_SYNTH)

# Release 1.0's barred list; the hold repairs lift it for the HB delay
# cells alone (config.mk)
V2_DONT_USE = $(FLOW_DONT_USE)

V2_MAKE = $(FLOW_PINNED) $(MAKE) --no-print-directory -C $(V2_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(V2_CONFIG) WORK_HOME=$(V2_WORK) LAYOUT_SCRIPTS=$(abspath $(V2_SRC))/flow \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(V2_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(V2_DONT_USE)' OPENROAD_EXE=$(PNR_EXE) \
  -o $(V2_RESULTS)/1_2_yosys.v -o $(V2_RESULTS)/1_2_yosys.sdc

# Patched copies of release 1.0's flow and check scripts
V2_PATCH := layout/scan_scripts.patch

$(V2_SRC)/scripts.txt: $(wildcard $(V2_PATCH)) $(wildcard flow/* scripts/*)
	rm -rf $(V2_SRC)/flow $(V2_SRC)/scripts
	mkdir -p $(V2_SRC)
	cp -r flow scripts $(V2_SRC)/
	$(if $(wildcard $(V2_PATCH)),cd $(V2_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(V2_PATCH))
	find $(V2_SRC)/flow $(V2_SRC)/scripts -type f | sort > $@

V2_LATE_SCRIPTS = $(addprefix layout/,cts_finish.tcl macro_clocks.tcl scan_regroup.tcl hold_cells.tcl)
V2_SCRIPTS = $(V2_SRC)/scripts.txt $(V2_CONFIG) $(filter-out $(V2_LATE_SCRIPTS),$(wildcard layout/*.tcl))

# Stages, each from the database of the one before
$(V2_RESULTS)/1_2_yosys.v: $(V2_NETLIST) $(FLOW_SDC)
	rm -rf $(V2_WORK)
	mkdir -p $(V2_RESULTS)
	cp $(FLOW_SDC) $(V2_RESULTS)/1_2_yosys.sdc
	cp $(V2_NETLIST) $@

$(V2_WORK)/outline.mk: $(V2_RESULTS)/1_2_yosys.v flow/outline.tcl $(V2_CONFIG)
	$(V2_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=0_outline \
	  OUTLINE_NETLIST=$(V2_RESULTS)/1_2_yosys.v OUTLINE_FILE=$@.new
	mv $@.new $@

$(V2_RESULTS)/3_place.odb: $(V2_WORK)/outline.mk $(V2_SCRIPTS)
	$(V2_MAKE) synth
	$(V2_MAKE) do-floorplan do-place

$(V2_RESULTS)/4_cts.odb: $(V2_RESULTS)/3_place.odb $(V2_LATE_SCRIPTS)
	$(V2_MAKE) do-cts

$(V2_RESULTS)/5_1_grt.odb: $(V2_RESULTS)/4_cts.odb
	$(V2_MAKE) do-5_1_grt

# The detailed routes are kept apart from the routed repair's result, so
# that each stage's cells can be counted
$(V2_RESULTS)/5_route.odb: $(V2_RESULTS)/5_1_grt.odb $(V2_ROUTE_REPAIR)
	$(V2_MAKE) do-5_2_route
	cp $(V2_RESULTS)/5_2_route.odb $(V2_RESULTS)/5_2_route_detail.odb
	$(V2_MAKE) run RUN_SCRIPT=$(V2_ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_route_repair
	grep -q '^Routed repair written' $(V2_LOGS)/5_2_route_repair.log
	$(V2_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

V2_FINAL_DEF = $(V2_RESULTS)/6_final.def
V2_FINAL_GDS = $(V2_RESULTS)/6_final.gds

$(V2_FINAL_DEF): $(V2_RESULTS)/5_route.odb
	$(V2_MAKE) do-finish

$(V2_FINAL_GDS): $(V2_FINAL_DEF)
	$(V2_MAKE) do-gds

v2-place: $(V2_RESULTS)/3_place.odb
v2-cts: $(V2_RESULTS)/4_cts.odb
v2-grt: $(V2_RESULTS)/5_1_grt.odb
v2-route: $(V2_FINAL_GDS)

.PHONY: v2-place v2-cts v2-grt v2-route

# Placed DEF and its chains
V2_PLACED = $(V2_WORK)/tre_slice_placed.def

$(V2_PLACED): $(V2_RESULTS)/3_place.odb $(V2_SRC)/scripts.txt
	rm -f $@
	$(V2_MAKE) run RUN_SCRIPT=$(abspath $(V2_SRC))/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_placed \
	  PLACED_ODB=$< PLACED_DEF=$@ PLACED_FIGURES=$(V2_WORK)/place_dp_figures.txt \
	  PLACED_CHAINS=$(V2_WORK)/scan_chains.json PLACED_LOG=$(V2_LOGS)/3_3_place_gp.log
	test -s $@

# Floorplan and scan targets, by the patched check, on the placed DEF or
# on another one named (V2_CHECK_DEF=$(V2_FINAL_DEF) for the routed layout)
V2_CHECK_DEF ?= $(V2_PLACED)

v2-floorplan-check: $(V2_CHECK_DEF) $(V2_SRC)/scripts.txt
	CHECK_DEF=$(V2_CHECK_DEF) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_LEFS='$(FLOW_LEFS)' \
	  $(FLOW_PINNED) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  $(V2_SRC)/scripts/check_floorplan.tcl

# Scan shift on the routed netlist
v2-scan-shift: $(V2_CHAIN_DESCRIPTION)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(V2_RESULTS)/6_final.v \
	  TEST_DESCRIPTION=$(V2_CHAIN_DESCRIPTION) SCAN_SHIFT_DIR=$(V2_DIR)/scan_shift

.PHONY: v2-floorplan-check v2-scan-shift
