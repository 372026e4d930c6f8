# Hold under the flow's wire models against sign-off's extraction, at FF
# make hold-parasitics PARASITICS_SIGNOFF_SPEF=build/signoff/NAME/parasitics/FF.spef

# Layout, its extractions and the logs of every routed repair it went through
PARASITICS_ODB ?= $(FLOW_RESULTS)/6_final.odb
PARASITICS_FLOW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PARASITICS_SIGNOFF_SPEF ?= build/signoff/tre_slice/parasitics/FF.spef
PARASITICS_REPAIR_LOGS ?= $(FLOW_LOGS)/5_2_route_repair.log
PARASITICS_REPAIR_CONFIG ?=
PARASITICS_OUT ?= build/hold_parasitics
PARASITICS_MODES ?= func bist shift capture
PARASITICS_LIBS ?= $(call view_libs,FF)
PARASITICS_CPUS ?= 12-13
PARASITICS_THREADS ?= 2
# Ends within 40 ps of hold under sign-off's extraction. The repair margins
# are 6 to 10 ps and the excess a few ps, so an end with more slack than
# that can't come near a margin, and it would only lengthen the ends files.
PARASITICS_WINDOW ?= 40

PARASITICS_SESSION = PARASITICS_ODB=$(PARASITICS_ODB) PARASITICS_LIBS='$(PARASITICS_LIBS)' \
  PARASITICS_FLOW_SPEF=$(PARASITICS_FLOW_SPEF) PARASITICS_SIGNOFF_SPEF=$(PARASITICS_SIGNOFF_SPEF) \
  PARASITICS_WINDOW=$(PARASITICS_WINDOW) PLATFORM_DIR=$(FLOW_PLATFORM) \
  LAYER_PARASITICS_FILE=flow/parasitics.tcl GLOBAL_ROUTE_TCL=flow/global_route.tcl \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

# One session a mode, since each mode's constraints set port delays against
# reference pins that a later SDC in the same session can't replace. The
# verdict then takes the worst end of every mode against the margin that the
# routed repairs echoed into their logs.
hold-parasitics:
	@set -o pipefail; mkdir -p $(PARASITICS_OUT); \
	for mode in $(PARASITICS_MODES); do \
		mkdir -p $(PARASITICS_OUT)/$$mode; rm -f $(PARASITICS_OUT)/$$mode/ends.txt; \
		$(PARASITICS_SESSION) PARASITICS_SDC=constraints/$$mode.sdc PARASITICS_ENDS=$(PARASITICS_OUT)/$$mode/ends.txt \
			taskset -c $(PARASITICS_CPUS) $(PNR_SCRIPT) -threads $(PARASITICS_THREADS) scripts/hold_parasitics_mode.tcl \
			> $(PARASITICS_OUT)/$$mode/run.log 2>&1; status=$$?; \
		grep -m 5 -E '^HOLD PARASITICS|^\[ERROR|^Error' $(PARASITICS_OUT)/$$mode/run.log | sed "s/^/$$mode: /"; \
		[ $$status -eq 0 ] && grep -q '^HOLD PARASITICS ENDS' $(PARASITICS_OUT)/$$mode/run.log \
			|| { echo "HOLD PARASITICS FAIL: the session of mode $$mode did not finish"; exit 1; }; \
	done; \
	PARASITICS_OUT=$(PARASITICS_OUT) PARASITICS_MODES='$(PARASITICS_MODES)' \
	PARASITICS_REPAIR_LOGS='$(PARASITICS_REPAIR_LOGS)' PARASITICS_REPAIR_CONFIG=$(PARASITICS_REPAIR_CONFIG) \
	PARASITICS_MESSAGES=$(PNR_MESSAGES) \
		tclsh scripts/hold_parasitics_verdict.tcl | tee $(PARASITICS_OUT)/verdict.log

# Release 1.1's layout: release 1.0's routed repair padded hold to 6 ps on
# the flow's extraction, and the ECO's repair to 10 ps on its own nets only,
# so the layout's margin is 6 ps. That repair's log does not echo its
# command line, so the margin is read from the flow configuration it ran with.
hold-parasitics-1.1:
	@$(MAKE) --no-print-directory hold-parasitics PARASITICS_ODB=$(ECO_RESULTS)/6_final.odb \
		PARASITICS_FLOW_SPEF=$(ECO_RESULTS)/6_final.spef \
		PARASITICS_SIGNOFF_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef \
		PARASITICS_REPAIR_LOGS=$(FLOW_LOGS)/5_2_route_repair.log PARASITICS_REPAIR_CONFIG=flow/config.mk \
		PARASITICS_OUT=$(ECO_DIR)/hold_parasitics

# Release 1.1's layout must fail on its margin: any other failure, or a
# pass, fails this target
hold-parasitics-1.1-fails:
	@mkdir -p $(ECO_DIR); \
	if $(MAKE) --no-print-directory hold-parasitics-1.1 > $(ECO_DIR)/hold_parasitics_1.1.log 2>&1; then \
		cat $(ECO_DIR)/hold_parasitics_1.1.log; \
		echo "release 1.1's layout passed the margin check, which it must fail"; exit 1; \
	fi; \
	cat $(ECO_DIR)/hold_parasitics_1.1.log; \
	grep -q "^HOLD PARASITICS FAIL: the flow's extraction reads hold" $(ECO_DIR)/hold_parasitics_1.1.log \
		|| { echo "release 1.1's layout failed the margin check for another cause"; exit 1; }; \
	echo "release 1.1's layout fails the margin check, as it must"

# The check as releases 1.0 to 1.3 run it in their own checks: shift alone,
# passing wherever it prints its figures
PAR_ODB ?= $(FLOW_RESULTS)/6_final.odb
PAR_FLOW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PAR_SIGNOFF_SPEF ?= build/signoff/tre_slice/parasitics/FF.spef
PAR_MODE ?= shift
PAR_OUT ?= build/hold_parasitics/$(PAR_MODE)
PAR_CPUS ?= 12-13

hold-parasitics-released:
	@mkdir -p $(PAR_OUT)
	PAR_ODB=$(PAR_ODB) PAR_LIBS='$(call view_libs,FF)' PAR_SDC=constraints/$(PAR_MODE).sdc \
	PAR_FLOW_SPEF=$(PAR_FLOW_SPEF) PAR_SIGNOFF_SPEF=$(PAR_SIGNOFF_SPEF) PAR_OUT=$(PAR_OUT) \
	PLATFORM_DIR=$(FLOW_PLATFORM) LAYER_PARASITICS_FILE=flow/parasitics.tcl \
	GLOBAL_ROUTE_TCL=flow/global_route.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	MIN_CLK_ROUTING_LAYER=M4 \
		taskset -c $(PAR_CPUS) $(PNR_SCRIPT) -threads 2 scripts/hold_parasitics.tcl \
		> $(PAR_OUT)/run.log 2>&1; status=$$?; \
		grep -E '^(model|placement|global_route|flow_extraction|FIGURE|HOLD)' $(PAR_OUT)/run.log; \
		grep -m 3 -E '^\[ERROR|^Error' $(PAR_OUT)/run.log; \
		[ $$status -eq 0 ] && grep -q '^FIGURE hold_model_excess_max_flow_extraction' $(PAR_OUT)/run.log

.PHONY: hold-parasitics hold-parasitics-1.1 hold-parasitics-1.1-fails hold-parasitics-released
