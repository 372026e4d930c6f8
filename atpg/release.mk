# Production pattern set of the release: its report, STIL and test description in the hand-off
# Included by the top Makefile after eco/eco.mk and atpg/atpg.mk.

ATPG_REPORT_DIR := build/atpg/report
ATPG_REPORT     := $(ATPG_REPORT_DIR)/report.json

# Named groups of fault sites (the reset logic and its parts)
$(ATPG_REPORT_DIR)/groups.json: $(ATPG_MODEL_DIR)/model.txt $(ATPG_FAULTS) atpg/fault_groups.py
	@mkdir -p $(ATPG_REPORT_DIR)
	python3 atpg/fault_groups.py --model $(ATPG_MODEL_DIR)/model.txt --faults $(ATPG_FAULTS) --out $@

# Classes, coverage, units, groups and tester time. The STIL checksum goes in, so
# the report follows the written file.
$(ATPG_REPORT): $(ATPG_PATTERN_DIR)/status.txt $(STIL_FILE) $(ATPG_REPORT_DIR)/groups.json atpg/report.py
	python3 atpg/report.py --faults $(ATPG_FAULTS) --status $(ATPG_PATTERN_DIR)/status.txt \
		--clock $(ATPG_MODEL_DIR)/clock_faults.txt --patterns $(ATPG_PATTERN_DIR)/patterns.txt \
		--stil $(STIL_FILE) --run-log $(ATPG_PATTERN_DIR)/run.log --groups $(ATPG_REPORT_DIR)/groups.json \
		--json $@ --text $(ATPG_REPORT_DIR)/report.txt
	@cat $(ATPG_REPORT_DIR)/report.txt

atpg-report: $(ATPG_REPORT)

# The routed netlist, which the pattern set is made from, and the hand-off
# test description: the chains and the TAP, with the pattern set named. The
# views' own make, run into the same folder, leaves both alone.
ifneq ($(abspath $(VIEW_DIR)),$(abspath $(ECO_VIEW_DIR)))
$(ATPG_NETLIST): $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(ECO_VIEW_DIR)/tre_slice.v

$(ECO_TEST_DESCRIPTION): $(ECO_CHAIN_DESCRIPTION) $(ATPG_REPORT) atpg/describe_patterns.py
	@mkdir -p $(dir $@)
	python3 atpg/describe_patterns.py $(ECO_CHAIN_DESCRIPTION) $(ATPG_REPORT) $(notdir $(STIL_FILE)) $@
endif

.PHONY: atpg-report
