# Physical flow through global placement, and its floorplan check
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
# Inputs are named relative to the checkout, as the synthesis rule names them
FLOW_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(FLOW_ROOT)/build/synth/tre_slice.v)
FLOW_SDC     ?= $(patsubst $(CURDIR)/%,%,$(FLOW_ROOT)/constraints/flow.sdc)
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 4-11
FLOW_PINNED   = taskset -c $(FLOW_CPUS)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/tre_slice/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/tre_slice/base
FLOW_PLACED   = $(FLOW_WORK)/tre_slice_placed.def
FLOW_IMAGE    = $(FLOW_WORK)/tre_slice_placed.png
FLOW_FIGURES  = $(FLOW_WORK)/place_figures.txt
# Scripts of the clock tree and later stages restart the flow from there
FLOW_LATE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,cts_prepare.tcl scan_enable.tcl cts_finish.tcl \
  scan_regroup.tcl routed.tcl image.tcl)
FLOW_SCRIPTS  = $(filter-out $(FLOW_LATE_SCRIPTS),$(wildcard $(FLOW_ROOT)/flow/*.tcl)) \
  $(FLOW_ROOT)/flow/config.mk

include $(FLOW_ROOT)/tools/pnr.mk

# DFFHQx4 has no scan twin, so synthesis and repair must not use it. The
# platform sets this list itself, so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(FLOW_PINNED) $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_FLOW_ARGS)

.PHONY: flow-outline flow-floorplan flow-place flow-cts flow-grt flow-route flow-final \
  flow-image flow-check flow-clean

# A new netlist or SDC, or another one named, starts the layout afresh
FLOW_INPUTS = $(abspath $(FLOW_NETLIST) $(FLOW_SDC))

$(FLOW_WORK)/inputs.txt: FORCE
	@mkdir -p $(FLOW_WORK)
	@echo "$(FLOW_INPUTS)" | cmp -s - $@ || echo "$(FLOW_INPUTS)" > $@

.PHONY: FORCE
FORCE:

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(wildcard $(dir $(FLOW_SDC))*.sdc) $(FLOW_WORK)/inputs.txt
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

$(FLOW_WORK)/outline.mk: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/flow/outline.tcl $(FLOW_ROOT)/flow/config.mk
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=0_outline \
	  OUTLINE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v OUTLINE_FILE=$@.new
	mv $@.new $@

flow-outline: $(FLOW_WORK)/outline.mk

flow-floorplan: $(FLOW_WORK)/outline.mk
	$(FLOW_MAKE) synth
	$(FLOW_MAKE) do-floorplan

# Placement ends legalized, so that the tap rule can be judged on rows
$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/outline.mk $(FLOW_SCRIPTS)
	$(FLOW_MAKE) synth
	$(FLOW_MAKE) do-floorplan do-place

$(FLOW_PLACED): $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/placed.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_placed \
	  PLACED_ODB=$< PLACED_DEF=$@ PLACED_FIGURES=$(FLOW_WORK)/place_dp_figures.txt \
	  PLACED_CHAINS=$(FLOW_WORK)/scan_chains.json \
	  PLACED_LOG=$(FLOW_LOGS)/3_3_place_gp.log

# Figures at global placement
$(FLOW_FIGURES): $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/placed.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_place_gp \
	  PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb PLACED_FIGURES=$@ \
	  PLACED_LOG=$(FLOW_LOGS)/3_3_place_gp.log

flow-place: $(FLOW_PLACED) $(FLOW_FIGURES)

# Clock tree, then timing repair against the built tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(addprefix $(FLOW_ROOT)/flow/,cts_prepare.tcl \
  scan_enable.tcl cts_finish.tcl scan_regroup.tcl)
	$(FLOW_MAKE) do-cts

flow-cts: $(FLOW_RESULTS)/4_cts.odb

# Global route with its repairs, detailed route and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

# The routed repair runs between detailed routing and the fill cells, and
# must reach its last line, since the flow's run step keeps no exit status
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(PNR_ROUTE_REPAIR)
	$(FLOW_MAKE) do-5_2_route
	$(FLOW_MAKE) run RUN_SCRIPT=$(PNR_ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_route_repair
	grep -q '^Routed repair written' $(FLOW_LOGS)/5_2_route_repair.log
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# Final DEF, netlist and parasitics, then the GDS merged by KLayout
FLOW_FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FLOW_FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

$(FLOW_FINAL_DEF): $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish

$(FLOW_FINAL_GDS): $(FLOW_FINAL_DEF)
	$(FLOW_MAKE) do-gds

flow-route: $(FLOW_FINAL_GDS)

# Figures of the routed layout, its chains and its picture
FLOW_ROUTED_FIGURES = $(FLOW_WORK)/route_figures.txt
FLOW_ROUTED_CHAINS  = $(FLOW_WORK)/scan_chains_routed.json
FLOW_ROUTED_IMAGE   = $(FLOW_WORK)/tre_slice_routed.png

$(FLOW_ROUTED_FIGURES): $(FLOW_FINAL_DEF) $(FLOW_ROOT)/flow/routed.tcl $(FLOW_ROOT)/flow/scan_trace.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/routed.tcl RUN_LOG_NAME_STEM=6_9_routed \
	  ROUTED_FIGURES=$@ ROUTED_CHAINS=$(FLOW_ROUTED_CHAINS) \
	  ROUTED_GRT_LOG=$(FLOW_LOGS)/5_1_grt.log ROUTED_DRC_REPORT=$(FLOW_WORK)/reports/asap7/tre_slice/base/5_route_drc.rpt
	@cat $@

# Cells are drawn only from a quarter micron a pixel, so the picture is
# scaled down afterwards to a size for the documents
$(FLOW_ROUTED_IMAGE): $(FLOW_FINAL_DEF) $(FLOW_ROOT)/flow/image.tcl $(FLOW_ROOT)/flow/image_scale.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_FINAL_DEF) IMAGE_PNG=$(@:.png=_full.png) IMAGE_RESOLUTION=0.25 \
	  IMAGE_LEFS='$(FLOW_LEFS)' $(FLOW_PINNED) openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/image.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(@:.png=_full.png) -rd target=$@ -rd width=1000 \
	  -r $(FLOW_ROOT)/flow/image_scale.py

flow-final: flow-route $(FLOW_ROUTED_FIGURES) $(FLOW_ROUTED_IMAGE)

# Pictures come from the open tool's viewer
flow-image: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_PLACED) IMAGE_PNG=$(FLOW_IMAGE) IMAGE_RESOLUTION=0.2 \
	  IMAGE_LEFS='$(FLOW_LEFS)' $(FLOW_PINNED) openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/image.tcl

FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef

flow-check: $(FLOW_PLACED)
	CHECK_DEF=$(FLOW_PLACED) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_LEFS='$(FLOW_LEFS)' \
	  $(FLOW_PINNED) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	  $(FLOW_WORK)/outline.mk $(FLOW_PLACED) $(FLOW_IMAGE) $(FLOW_WORK)/*figures.txt \
	  $(FLOW_WORK)/scan_chains.json $(FLOW_WORK)/power_sources.toml
