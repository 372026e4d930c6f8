# Crosstalk of a routed layout: setup at SS and hold at FF in every mode with
# and without the delay that switching neighbours add, and the nets ahead of
# resets, clocks, clock-gate enables and macro inputs that they can throw
# make crosstalk [XTALK_ODB=... XTALK_OUT=...]

XTALK_ODB ?= $(ECO_RESULTS)/6_final.odb
XTALK_OUT ?= build/crosstalk
# Mode constraints are constraints/MODE$(XTALK_SDC_SUFFIX).sdc (_v22 for release 2.2)
XTALK_SDC_SUFFIX ?=
XTALK_MODES = func bist shift capture
XTALK_CPUS ?= 12-13
XTALK_RULES = $(FLOW_PLATFORM)/rcx_patterns.rules
XTALK_COUPLING_FACTOR ?=
# A thrown net fails once its peak reaches this share of the supply, the
# input threshold of every cell library of the kit (50 %)
XTALK_GLITCH_BOUND ?= 0.5
# The corner's view libraries, less the platform's stand-in flop libraries
# and a second SIMPLE RVT release, as the hold report reads them
xtalk_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(call view_libs,$(1)))

XTALK_SESSION = XTALK_ODB=$(XTALK_ODB) XTALK_RULES=$(XTALK_RULES) XTALK_COUPLING_FACTOR=$(XTALK_COUPLING_FACTOR) \
  taskset -c $(XTALK_CPUS) $(PNR_SCRIPT) -threads 2 $(PNR_CROSSTALK)

# One session a mode and corner, since each mode's constraints set port
# delays that a later SDC in the same session can't replace
$(XTALK_OUT)/delay_%_SS.txt: $(XTALK_ODB) constraints/%$(XTALK_SDC_SUFFIX).sdc constraints/tre_slice.sdc $(PNR_CROSSTALK)
	@mkdir -p $(XTALK_OUT)
	@echo "crosstalk: setup of $* at SS"
	@XTALK_PART=delay XTALK_CHECK=setup XTALK_NAME=$*_SS XTALK_OUT=$@ XTALK_SDC=constraints/$*$(XTALK_SDC_SUFFIX).sdc \
	XTALK_LIBS='$(call xtalk_libs,SS)' $(XTALK_SESSION) > $(XTALK_OUT)/delay_$*_SS.log 2>&1 \
		|| { grep -E 'CROSSTALK FAIL|ERROR|rror' $(XTALK_OUT)/delay_$*_SS.log | head -5; exit 1; }

$(XTALK_OUT)/delay_%_FF.txt: $(XTALK_ODB) constraints/%$(XTALK_SDC_SUFFIX).sdc constraints/tre_slice.sdc $(PNR_CROSSTALK)
	@mkdir -p $(XTALK_OUT)
	@echo "crosstalk: hold of $* at FF"
	@XTALK_PART=delay XTALK_CHECK=hold XTALK_NAME=$*_FF XTALK_OUT=$@ XTALK_SDC=constraints/$*$(XTALK_SDC_SUFFIX).sdc \
	XTALK_LIBS='$(call xtalk_libs,FF)' $(XTALK_SESSION) > $(XTALK_OUT)/delay_$*_FF.log 2>&1 \
		|| { grep -E 'CROSSTALK FAIL|ERROR|rror' $(XTALK_OUT)/delay_$*_FF.log | head -5; exit 1; }

# The thrown nets come from the layout's own constraints, which leave
# test_mode and scan_en free. Each mode's case analysis holds the reset
# tree constant, and the router then takes those nets for quiet.
$(XTALK_OUT)/glitch_%.txt: $(XTALK_ODB) constraints/flow$(XTALK_SDC_SUFFIX).sdc constraints/tre_slice.sdc $(PNR_CROSSTALK)
	@mkdir -p $(XTALK_OUT)
	@echo "crosstalk: thrown nets at $*"
	@XTALK_PART=glitch XTALK_NAME=$* XTALK_OUT=$@ XTALK_SDC=constraints/flow$(XTALK_SDC_SUFFIX).sdc \
	XTALK_LIBS='$(call xtalk_libs,$*)' $(XTALK_SESSION) > $(XTALK_OUT)/glitch_$*.log 2>&1 \
		|| { grep -E 'CROSSTALK FAIL|ERROR|rror' $(XTALK_OUT)/glitch_$*.log | head -5; exit 1; }

XTALK_RESULTS = $(foreach mode,$(XTALK_MODES),$(XTALK_OUT)/delay_$(mode)_SS.txt $(XTALK_OUT)/delay_$(mode)_FF.txt) \
  $(XTALK_OUT)/glitch_SS.txt $(XTALK_OUT)/glitch_FF.txt

# Every session runs, one after the other; the summary fails on a missing
# one as on a bound that is broken
crosstalk:
	@for result in $(XTALK_RESULTS); do $(MAKE) --no-print-directory $$result || true; done
	@tclsh scripts/crosstalk_summary.tcl $(XTALK_GLITCH_BOUND) $(XTALK_OUT)/crosstalk.txt \
		'$(XTALK_MODES)' $(XTALK_OUT)

# The thrown nets alone
crosstalk-glitch:
	@for result in $(XTALK_OUT)/glitch_SS.txt $(XTALK_OUT)/glitch_FF.txt; do \
		$(MAKE) --no-print-directory $$result || true; done
	@tclsh scripts/crosstalk_summary.tcl $(XTALK_GLITCH_BOUND) $(XTALK_OUT)/crosstalk.txt '' $(XTALK_OUT)

# A case that must fail: release 1.0's layout, on which the router reports no
# net ahead of a reset pin, with one reset pin hung on net8258. That net of
# the reset tree in bank 0 runs long beside busy neighbours, and the new TAP
# set and reset pins behind it made it a reset net in release 1.1.
XTALK_BAD_BASE ?= $(FLOW_RESULTS)/6_final.odb
XTALK_BAD_NET ?= net8258
XTALK_BAD_DIR = build/crosstalk/bad

$(XTALK_BAD_DIR)/spoiled.odb: $(XTALK_BAD_BASE) $(PNR_CROSSTALK_SPOIL)
	@mkdir -p $(XTALK_BAD_DIR)
	@XTALK_SPOIL_BASE=$(XTALK_BAD_BASE) XTALK_SPOIL_NET=$(XTALK_BAD_NET) XTALK_SPOIL_OUT=$@ \
	XTALK_LIBS='$(call xtalk_libs,SS)' XTALK_SDC=constraints/flow.sdc XTALK_RULES=$(XTALK_RULES) \
		taskset -c $(XTALK_CPUS) $(PNR_SCRIPT) -threads 2 $(PNR_CROSSTALK_SPOIL) > $(XTALK_BAD_DIR)/spoil.log 2>&1 \
		|| { grep -E 'FAIL|ERROR|rror' $(XTALK_BAD_DIR)/spoil.log | head -5; exit 1; }

crosstalk-bad: $(XTALK_BAD_DIR)/spoiled.odb
	$(MAKE) --no-print-directory crosstalk-glitch XTALK_ODB=$< XTALK_OUT=$(XTALK_BAD_DIR)/spoiled

.PHONY: crosstalk crosstalk-glitch crosstalk-bad
