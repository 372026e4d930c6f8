# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC
# of each mode, and the test description

VIEW_DIR     ?= $(FLOW_ROOT)/build/views
VIEW_DEF     ?= $(FLOW_RESULTS)/6_final.def
VIEW_GDS     ?= $(FLOW_RESULTS)/6_final.gds
# Mode constraints are constraints/MODE$(VIEW_SDC_SUFFIX).sdc (_v22 for release 2.2)
VIEW_SDC_SUFFIX ?=
VIEW_SDC     ?= $(FLOW_ROOT)/constraints/func$(VIEW_SDC_SUFFIX).sdc
VIEW_LIB_DIR  = $(FLOW_PLATFORM)/lib/NLDM
VIEW_MACROS   = fakeram_256x64 fakeram_256x128
view_libs     = $(foreach vt,RVT LVT SLVT,$(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)) \
                $(foreach macro,$(VIEW_MACROS),$(VIEW_LIB_DIR)/$(macro).lib)
VIEW_CORNER_slow    = SS
VIEW_CORNER_typical = TT
VIEW_CORNER_fast    = FF
VIEW_CORNERS  = slow typical fast
VIEW_MODES    = func bist shift capture
VIEW_SHARED_SDC = $(FLOW_ROOT)/constraints/tre_slice.sdc
VIEW_SESSION  = VIEW_LEFS='$(FLOW_LEFS)' VIEW_DEF=$(VIEW_DEF) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk
VIEW_RUN      = $(FLOW_PINNED) $(PNR_SCRIPT) -threads $(FLOW_THREADS)

# Parasitics and timing model, one corner a session
$(VIEW_DIR)/tre_slice_%.lib $(VIEW_DIR)/tre_slice_%.spef: $(VIEW_DEF) $(FLOW_ROOT)/flow/views.tcl $(VIEW_SDC) \
  $(VIEW_SHARED_SDC)
	@mkdir -p $(VIEW_DIR)
	$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_SDC=$(VIEW_SDC) \
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
		$(VIEW_RUN) $(FLOW_ROOT)/flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/tre_slice.lef $(VIEW_DIR)/tre_slice.v: $(VIEW_DIR)/tre_slice_slow.lib ;

# Constraints of each mode as read on the routed block, one mode a session
$(VIEW_DIR)/tre_slice_%.sdc: $(FLOW_ROOT)/constraints/%$(VIEW_SDC_SUFFIX).sdc $(VIEW_DIR)/tre_slice_slow.spef \
  $(FLOW_ROOT)/flow/views_sdc.tcl $(VIEW_SHARED_SDC)
	$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,SS)' VIEW_SPEF=$(VIEW_DIR)/tre_slice_slow.spef \
	VIEW_MODE_SDC=$< VIEW_OUT=$@ \
		$(VIEW_RUN) $(FLOW_ROOT)/flow/views_sdc.tcl > $(VIEW_DIR)/views_sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/views_sdc_$*.log; exit 1; }

$(VIEW_DIR)/tre_slice.gds: $(VIEW_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/tre_slice_test.json: $(FLOW_WORK)/scan_chains_routed.json $(FLOW_ROOT)/scripts/test_description.py
	@mkdir -p $(VIEW_DIR)
	python3 $(FLOW_ROOT)/scripts/test_description.py $< $@

VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/tre_slice_$(corner).lib $(VIEW_DIR)/tre_slice_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/tre_slice_$(mode).sdc) \
  $(VIEW_DIR)/tre_slice.lef $(VIEW_DIR)/tre_slice.v $(VIEW_DIR)/tre_slice.gds $(VIEW_DIR)/tre_slice_test.json

views-1.0: $(VIEW_FILES)
	@ls $(VIEW_DIR)

# Checks of the views against the routed block
# The model's figures must lie within VIEW_TOLERANCE ps of the block's own
# timing from the same parasitics, libraries and constraints.
VIEW_TOLERANCE ?= 3
VIEW_CHECK_DIR  = $(VIEW_DIR)/check

views-lef-check: $(VIEW_DIR)/tre_slice.lef $(VIEW_DEF)
	python3 $(FLOW_ROOT)/scripts/check_lef_pins.py $(VIEW_DEF) $(VIEW_DIR)/tre_slice.lef

$(VIEW_CHECK_DIR)/block_%.txt: $(VIEW_DIR)/tre_slice_%.spef $(FLOW_ROOT)/scripts/timing_model_block.tcl \
  $(VIEW_SDC) $(VIEW_SHARED_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_SPEF=$< VIEW_SDC=$(VIEW_SDC) \
	VIEW_OUT=$@.new \
		$(VIEW_RUN) $(FLOW_ROOT)/scripts/timing_model_block.tcl > $(VIEW_CHECK_DIR)/block_$*.log 2>&1 \
		|| { tail -20 $(VIEW_CHECK_DIR)/block_$*.log; exit 1; }
	mv $@.new $@

views-lib-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/block_$(corner).txt $(VIEW_DIR)/tre_slice_$(corner).lib)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		python3 $(FLOW_ROOT)/scripts/check_timing_model.py $(VIEW_CHECK_DIR)/block_$$corner.txt \
			$(VIEW_DIR)/tre_slice_$$corner.lib $(VIEW_TOLERANCE) || status=1; \
	done; \
	exit $$status

views-check: views-lef-check views-lib-check

# Both checks on bad inputs: a LEF with in_data[5] moved by one M5 track and
# a slow model whose early out_valid clock-to-output arc is 10 ps late. The
# target passes only when each check fails on exactly that fault, so that a
# crash is not taken for a detection.
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/bad

views-check-bad: $(VIEW_DIR)/tre_slice.lef $(VIEW_DIR)/tre_slice_slow.lib $(VIEW_CHECK_DIR)/block_slow.txt
	@mkdir -p $(VIEW_BAD_DIR)
	python3 $(FLOW_ROOT)/scripts/views_bad_inputs.py lef $(VIEW_DIR)/tre_slice.lef $(VIEW_BAD_DIR)/tre_slice.lef \
		'in_data[5]' 0.144
	python3 $(FLOW_ROOT)/scripts/views_bad_inputs.py lib $(VIEW_DIR)/tre_slice_slow.lib $(VIEW_BAD_DIR)/tre_slice_slow.lib \
		out_valid rising_edge 10
	@python3 $(FLOW_ROOT)/scripts/check_lef_pins.py $(VIEW_DEF) $(VIEW_BAD_DIR)/tre_slice.lef > $(VIEW_BAD_DIR)/lef.log; \
		status=$$?; cat $(VIEW_BAD_DIR)/lef.log; \
		[ $$status -eq 1 ] && grep -q '^  in_data\[5\]: LEF shape' $(VIEW_BAD_DIR)/lef.log
	@python3 $(FLOW_ROOT)/scripts/check_timing_model.py $(VIEW_CHECK_DIR)/block_slow.txt \
		$(VIEW_BAD_DIR)/tre_slice_slow.lib $(VIEW_TOLERANCE) > $(VIEW_BAD_DIR)/lib.log; \
		status=$$?; tail -4 $(VIEW_BAD_DIR)/lib.log; \
		[ $$status -eq 1 ] && grep -q '^  out_valid \(rise\|fall\) clock-to-output early' $(VIEW_BAD_DIR)/lib.log
	@echo "views checks fail on both bad inputs, as they must"

# Clock insertion delay and port budget origins of the routed block at each
# corner: clk and tck in service, scan_clk in shift, one session each
$(VIEW_CHECK_DIR)/figures_%.txt: $(VIEW_DIR)/tre_slice_%.spef $(FLOW_ROOT)/scripts/integration_figures.tcl \
  $(FLOW_ROOT)/constraints/func$(VIEW_SDC_SUFFIX).sdc $(FLOW_ROOT)/constraints/shift$(VIEW_SDC_SUFFIX).sdc $(VIEW_SHARED_SDC)
	@mkdir -p $(VIEW_CHECK_DIR)
	rm -f $@.new
	$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_SPEF=$< VIEW_CORNER=$* \
	VIEW_MODE_SDC=$(FLOW_ROOT)/constraints/func$(VIEW_SDC_SUFFIX).sdc VIEW_CLOCKS='clk tck' VIEW_OUT=$@.new \
		$(VIEW_RUN) $(FLOW_ROOT)/scripts/integration_figures.tcl > $(VIEW_CHECK_DIR)/figures_$*_func.log 2>&1 \
		|| { tail -20 $(VIEW_CHECK_DIR)/figures_$*_func.log; exit 1; }
	$(VIEW_SESSION) VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' VIEW_SPEF=$< VIEW_CORNER=$* \
	VIEW_MODE_SDC=$(FLOW_ROOT)/constraints/shift$(VIEW_SDC_SUFFIX).sdc VIEW_CLOCKS=scan_clk VIEW_OUT=$@.new \
		$(VIEW_RUN) $(FLOW_ROOT)/scripts/integration_figures.tcl > $(VIEW_CHECK_DIR)/figures_$*_shift.log 2>&1 \
		|| { tail -20 $(VIEW_CHECK_DIR)/figures_$*_shift.log; exit 1; }
	mv $@.new $@

views-figures: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/figures_$(corner).txt)
	@cat $^

.PHONY: views-1.0 views-check views-lef-check views-lib-check views-check-bad views-figures
