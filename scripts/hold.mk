# Hold buffers of a routed layout by cause: path, clock leaf and binding mode
# make hold-report [HOLD_ODB=... HOLD_SPEF=... HOLD_OUT=...]

HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_SPEF ?= build/signoff/tre_slice/parasitics/FF.spef
HOLD_OUT ?= build/hold
HOLD_MODES = func bist shift capture
HOLD_CPUS ?= 0
# The stock FF cell libraries and the macros, as the views read them, less
# the platform's stand-in flop libraries and a second SIMPLE RVT release
HOLD_LIBS ?= $(filter-out %_FAKE.lib %_250407.lib.gz,$(call view_libs,FF))

# One session a mode, since each mode's constraints set port delays against
# reference pins that a later SDC in the same session can't replace
hold-report:
	@mkdir -p $(HOLD_OUT)
	@for mode in $(HOLD_MODES); do \
		HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_LIBS='$(HOLD_LIBS)' HOLD_OUT=$(HOLD_OUT) \
		HOLD_MODE=$$mode HOLD_SDC=constraints/$$mode.sdc \
			taskset -c $(HOLD_CPUS) $(PNR_SCRIPT) -threads 1 scripts/hold_buffers.tcl \
			> $(HOLD_OUT)/$$mode.log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/$$mode.log | head -10; exit 1; }; \
		grep '^HOLD MODE' $(HOLD_OUT)/$$mode.log; \
	done
	@HOLD_ODB=$(HOLD_ODB) HOLD_OUT=$(HOLD_OUT) HOLD_MODE=report \
		taskset -c $(HOLD_CPUS) $(PNR_SCRIPT) -threads 1 scripts/hold_buffers.tcl \
		> $(HOLD_OUT)/report.log 2>&1 \
		|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/report.log | head -10; exit 1; }
	@grep -E '^FIGURE' $(HOLD_OUT)/hold_buffers.txt

.PHONY: hold-report
