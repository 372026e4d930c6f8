# Production pattern set of the release: its report, STIL and test description in the hand-off
# Included by the top Makefile after layout/release.mk and atpg/atpg.mk.

ATPG_REPORT_DIR := build/atpg/report
ATPG_REPORT     := $(ATPG_REPORT_DIR)/report.json

# Named groups of fault sites (the reset logic and its parts)
$(ATPG_REPORT_DIR)/groups.json: $(ATPG_MODEL_DIR)/model.txt $(ATPG_FAULTS) atpg/fault_groups.py
	@mkdir -p $(ATPG_REPORT_DIR)
	python3 atpg/fault_groups.py --model $(ATPG_MODEL_DIR)/model.txt --faults $(ATPG_FAULTS) --out $@

# Records of the two grades that run as targets of their own (memory BIST
# on the macro pins, and the scan path over the tester's shift). Each names
# the checksums of what it was made on, and the report refuses a record made
# on another netlist or pattern set.
GRADE_RECORD_DIR := atpg/grades
BIST_GRADE_RECORD := $(GRADE_RECORD_DIR)/bist.txt
SERIAL_GRADE_RECORD := $(GRADE_RECORD_DIR)/serial.txt

# Classes, coverage, units, groups and tester time, for the scan test and
# for the production test with memory BIST. The STIL checksum goes in, so
# the report follows the written file.
$(ATPG_REPORT): $(ATPG_PATTERN_DIR)/status.txt $(STIL_FILE) $(ATPG_REPORT_DIR)/groups.json atpg/report.py \
		$(BIST_GRADE_RECORD) $(SERIAL_GRADE_RECORD)
	python3 atpg/report.py --faults $(ATPG_FAULTS) --status $(ATPG_PATTERN_DIR)/status.txt \
		--clock $(ATPG_MODEL_DIR)/clock_faults.txt --patterns $(ATPG_PATTERN_DIR)/patterns.txt \
		--stil $(STIL_FILE) --run-log $(ATPG_PATTERN_DIR)/run.log --groups $(ATPG_REPORT_DIR)/groups.json \
		--shift-grade $(SERIAL_GRADE_RECORD) --netlist $(ATPG_NETLIST) \
		--bist-grade $(BIST_GRADE_RECORD) --bist-netlist $(RELEASE_ROUTED_NETLIST) \
		--json $@ --text $(ATPG_REPORT_DIR)/report.txt
	@cat $(ATPG_REPORT_DIR)/report.txt

atpg-report: $(ATPG_REPORT)

# The routed netlist, which the pattern set is made from, and the hand-off
# test description: the chains and the TAP, with the pattern set named. The
# views' own make, run into the same folder, leaves both alone.
ifneq ($(abspath $(VIEW_DIR)),$(abspath $(RELEASE_VIEW_DIR)))
$(ATPG_NETLIST): $(RELEASE_FINAL_DEF)
	$(MAKE) --no-print-directory $(RELEASE_VIEW_VARS) $(RELEASE_VIEW_DIR)/tre_slice.v

$(RELEASE_TEST_DESCRIPTION): $(RELEASE_CHAIN_DESCRIPTION) $(ATPG_REPORT) $(BIST_GRADE_RECORD) atpg/describe_patterns.py
	@mkdir -p $(dir $@)
	python3 atpg/describe_patterns.py $(RELEASE_CHAIN_DESCRIPTION) $(ATPG_REPORT) $(notdir $(STIL_FILE)) $@ \
		--bist-record $(BIST_GRADE_RECORD)
endif

# A grade run leaves its record in build/grades, which must equal the
# committed one. GRADE_UPDATE=1 writes the committed record instead.
GRADE_BUILD_DIR := build/grades
define grade_record_compare
	@if [ "$(GRADE_UPDATE)" = 1 ]; then cp $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1); \
		echo "wrote $(GRADE_RECORD_DIR)/$(1)"; \
	elif cmp -s $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1); then \
		echo "$(GRADE_RECORD_DIR)/$(1): the grade gives the committed record"; \
	else diff $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1) | head -10; \
		echo "$(GRADE_RECORD_DIR)/$(1): the grade differs from the committed record"; exit 1; fi
endef

bist-grade-record:
	python3 atpg/grade_record.py bist --grade $(BIST_GRADE_DIR)/grade.txt --limit $(BIST_GRADE_DIR)/limit.txt \
		--netlist $(BIST_GRADE_NETLIST) --out $(GRADE_BUILD_DIR)/bist.txt
	$(call grade_record_compare,bist.txt)

serial-grade-record:
	python3 atpg/grade_record.py serial --status $(SERIAL_DIR)/status.txt --netlist $(SERIAL_NETLIST) \
		--patterns $(SERIAL_PATTERNS) --out $(GRADE_BUILD_DIR)/serial.txt
	$(call grade_record_compare,serial.txt)

.PHONY: atpg-report bist-grade-record serial-grade-record
