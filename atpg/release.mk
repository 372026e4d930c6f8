# Production pattern set of the release: its report, STIL and test description in the hand-off
# Included by the top Makefile after layout/release.mk and atpg/atpg.mk.

ATPG_REPORT_DIR := $(ATPG_RELEASE_DIR)/report
ATPG_REPORT     := $(ATPG_REPORT_DIR)/report.json

# Named groups of fault sites (the reset logic and its parts)
$(ATPG_REPORT_DIR)/groups.json: $(ATPG_MODEL_DIR)/model.txt $(ATPG_FAULTS) atpg/fault_groups.py
	@mkdir -p $(ATPG_REPORT_DIR)
	python3 atpg/fault_groups.py --model $(ATPG_MODEL_DIR)/model.txt --faults $(ATPG_FAULTS) --out $@

# Records of the two grades that run as targets of their own (memory BIST
# on the macro pins, and the scan path over the tester's shift). Each names
# the checksums of what it was made on, and the report refuses a record made
# on another netlist or pattern set.
GRADE_RECORD_DIR := atpg/grades$(ATPG_RELEASE_FOLDER)
BIST_GRADE_RECORD := $(GRADE_RECORD_DIR)/bist.txt
SERIAL_GRADE_RECORD := $(GRADE_RECORD_DIR)/serial.txt

# Release 2.4 also credits the faults of the cells that drive a macro input
# pin alone, where memory BIST detects them. Earlier releases have no such
# record and keep their figures.
BIST_DRIVER_GRADE_RECORD := $(if $(filter 2.4,$(ATPG_RELEASE)),$(GRADE_RECORD_DIR)/bist-driver.txt)
BIST_DRIVER_REPORT = $(if $(BIST_DRIVER_GRADE_RECORD),--bist-driver-grade $(BIST_DRIVER_GRADE_RECORD))

# Classes, coverage, units, groups and tester time, for the scan test and
# for the production test with memory BIST. The STIL checksum goes in, so
# the report follows the written file.
$(ATPG_REPORT): $(ATPG_PATTERN_DIR)/status.txt $(STIL_FILE) $(ATPG_REPORT_DIR)/groups.json atpg/report.py \
		$(BIST_GRADE_RECORD) $(SERIAL_GRADE_RECORD) $(BIST_DRIVER_GRADE_RECORD)
	python3 atpg/report.py --faults $(ATPG_FAULTS) --status $(ATPG_PATTERN_DIR)/status.txt \
		--clock $(ATPG_MODEL_DIR)/clock_faults.txt --patterns $(ATPG_PATTERN_DIR)/patterns.txt \
		--stil $(STIL_FILE) --run-log $(ATPG_PATTERN_DIR)/run.log --groups $(ATPG_REPORT_DIR)/groups.json \
		--shift-grade $(SERIAL_GRADE_RECORD) --netlist $(ATPG_NETLIST) \
		--bist-grade $(BIST_GRADE_RECORD) --bist-netlist $(RELEASE_ROUTED_NETLIST) $(BIST_DRIVER_REPORT) \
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

# A grade run leaves its record in the build, which must equal the
# committed one. GRADE_UPDATE=1 writes the committed record instead.
GRADE_BUILD_DIR := $(ATPG_RELEASE_DIR)/grades
define grade_record_compare
	@if [ "$(GRADE_UPDATE)" = 1 ]; then mkdir -p $(GRADE_RECORD_DIR); cp $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1); \
		echo "wrote release $(ATPG_RELEASE)'s $(GRADE_RECORD_DIR)/$(1)"; \
	elif [ ! -f $(GRADE_RECORD_DIR)/$(1) ]; then \
		echo "$(GRADE_RECORD_DIR)/$(1): release $(ATPG_RELEASE) has no committed record yet (GRADE_UPDATE=1 writes it)"; \
		exit 1; \
	elif cmp -s $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1); then \
		echo "$(GRADE_RECORD_DIR)/$(1): the grade gives the committed record"; \
	else diff $(GRADE_BUILD_DIR)/$(1) $(GRADE_RECORD_DIR)/$(1) | head -10; \
		echo "$(GRADE_RECORD_DIR)/$(1): the grade differs from the committed record"; exit 1; fi
endef

# A release's committed record, missing, is made by its grade
$(GRADE_RECORD_DIR)/%.txt:
	@echo "missing $@: run make $*-grade $*-grade-record GRADE_UPDATE=1 for release $(ATPG_RELEASE)"; exit 1

bist-grade-record:
	python3 atpg/grade_record.py bist --grade $(BIST_GRADE_DIR)/grade.txt --limit $(BIST_GRADE_DIR)/limit.txt \
		--netlist $(BIST_GRADE_NETLIST) --out $(GRADE_BUILD_DIR)/bist.txt
	$(call grade_record_compare,bist.txt)

bist-driver-grade-record:
	python3 atpg/grade_record.py bist --grade $(BIST_DRIVER_DIR)/grade.txt --limit $(BIST_GRADE_LIMIT) \
		--netlist $(BIST_GRADE_NETLIST) --made-by "make bist-driver-grade-record" --out $(GRADE_BUILD_DIR)/bist-driver.txt
	$(call grade_record_compare,bist-driver.txt)

serial-grade-record:
	python3 atpg/grade_record.py serial --status $(SERIAL_DIR)/status.txt --netlist $(SERIAL_NETLIST) \
		--patterns $(SERIAL_PATTERNS) --out $(GRADE_BUILD_DIR)/serial.txt
	$(call grade_record_compare,serial.txt)

.PHONY: atpg-report bist-grade-record bist-driver-grade-record serial-grade-record

# The report must refuse a drivers' record that credits a fault outside UM:
# the committed record with one fault of the pattern set's DT added
BIST_DRIVER_BAD_DIR = $(ATPG_RELEASE_DIR)/driver_bad

bist-driver-report-bad: $(ATPG_PATTERN_DIR)/status.txt $(STIL_FILE) $(ATPG_REPORT_DIR)/groups.json \
		$(BIST_GRADE_RECORD) $(SERIAL_GRADE_RECORD) $(BIST_DRIVER_GRADE_RECORD)
	@test -n "$(BIST_DRIVER_GRADE_RECORD)" || { echo "release $(ATPG_RELEASE) has no drivers' record"; exit 1; }
	@mkdir -p $(BIST_DRIVER_BAD_DIR)
	cp $(BIST_DRIVER_GRADE_RECORD) $(BIST_DRIVER_BAD_DIR)/bist-driver.txt
	awk '$$2 == "DT" { print $$1 " MB - spoiled,old=DT,through=DT"; exit }' $(ATPG_PATTERN_DIR)/status.txt \
		>> $(BIST_DRIVER_BAD_DIR)/bist-driver.txt
	@if python3 atpg/report.py --faults $(ATPG_FAULTS) --status $(ATPG_PATTERN_DIR)/status.txt \
		--clock $(ATPG_MODEL_DIR)/clock_faults.txt --patterns $(ATPG_PATTERN_DIR)/patterns.txt \
		--stil $(STIL_FILE) --run-log $(ATPG_PATTERN_DIR)/run.log --groups $(ATPG_REPORT_DIR)/groups.json \
		--shift-grade $(SERIAL_GRADE_RECORD) --netlist $(ATPG_NETLIST) \
		--bist-grade $(BIST_GRADE_RECORD) --bist-netlist $(RELEASE_ROUTED_NETLIST) \
		--bist-driver-grade $(BIST_DRIVER_BAD_DIR)/bist-driver.txt \
		--json $(BIST_DRIVER_BAD_DIR)/report.json --text $(BIST_DRIVER_BAD_DIR)/report.txt \
		> $(BIST_DRIVER_BAD_DIR)/report.log 2>&1; then \
		echo "the report took a drivers' record that credits a DT fault"; exit 1; fi
	@grep -q "which a MB grade cannot move" $(BIST_DRIVER_BAD_DIR)/report.log || { cat $(BIST_DRIVER_BAD_DIR)/report.log; exit 1; }
	@tail -1 $(BIST_DRIVER_BAD_DIR)/report.log
	@echo "bist-driver-report-bad: the report refused the spoiled record"

.PHONY: bist-driver-report-bad

# The release's coverage against release 2.0's: neither collapsed test
# coverage may fall, and every class that moves by more than the limit, in
# either test, is listed for the run record to explain
ATPG_BASELINE := atpg/grades/coverage_2.0.txt
ATPG_COMPARE_REPORT ?= $(ATPG_REPORT)
ATPG_CLASS_MOVE := 50

define ATPG_COMPARE_JQ
"test_coverage \(.coverage_collapsed.test_coverage) \(.production.coverage_collapsed.test_coverage)",
((.classes_collapsed + .production.classes_collapsed) | keys[]) as $$code
| "\($$code) \(.classes_collapsed[$$code] // 0) \(.production.classes_collapsed[$$code] // 0)"
endef

define ATPG_COMPARE_AWK
FNR == NR {
	if ($$1 !~ /^#/) { order[++count] = $$1; scan[$$1] = $$2; production[$$1] = $$3 }
	next
}
{
	if (!($$1 in scan)) order[++count] = $$1
	new_scan[$$1] = $$2; new_production[$$1] = $$3; reported++
}
END {
	if (!reported) { print "the report gives no classes"; exit 1 }
	printf "%-14s %9s %9s %8s %9s %9s %8s\n", "collapsed", "scan 2.0", "scan " release, "change", "prod. 2.0", "prod. " release, "change"
	for (i = 1; i <= count; i++) {
		code = order[i]
		scan_change = new_scan[code] - scan[code]
		production_change = new_production[code] - production[code]
		mark = ""
		if (code == "test_coverage") {
			if (scan_change < -0.005 || production_change < -0.005) { mark = "  falls"; falls = 1 }
		} else if (scan_change > limit || scan_change < -limit || production_change > limit || production_change < -limit) {
			mark = "  moves by more than " limit
			moved++
		}
		printf "%-14s %9s %9s %8s %9s %9s %8s%s\n", code, scan[code] + 0, new_scan[code] + 0, scan_change, production[code] + 0, new_production[code] + 0, production_change, mark
	}
	printf "%d classes move by more than %d faults, each to be explained in the run record\n", moved, limit
	if (falls) { print "release " release "'s collapsed test coverage falls below release 2.0's"; exit 1 }
	print "release " release "'s collapsed test coverage is not below release 2.0's"
}
endef
export ATPG_COMPARE_JQ ATPG_COMPARE_AWK

atpg-compare:
	@test -f $(ATPG_COMPARE_REPORT) || { echo "missing $(ATPG_COMPARE_REPORT): make atpg-report first"; exit 1; }
	@set -o pipefail; jq -r "$$ATPG_COMPARE_JQ" $(ATPG_COMPARE_REPORT) \
		| awk -v limit=$(ATPG_CLASS_MOVE) -v release=$(ATPG_RELEASE) "$$ATPG_COMPARE_AWK" $(ATPG_BASELINE) -

.PHONY: atpg-compare

# Integration figures of the release: clock insertion delays and port budget
# origins from its timing models and mode constraints, with the block timed
# at each corner in a session of its own. The layout is taken as it stands
# (make -o), because its rules would rebuild it after any edit in flow/,
# scripts/ or layout/.
INTEGRATION_FIGURES := doc/integration_figures_$(ATPG_RELEASE).inc
INTEGRATION_VIEWS = $(foreach corner,slow typical fast,$(RELEASE_VIEW_DIR)/tre_slice_$(corner).lib) \
	$(RELEASE_VIEW_DIR)/tre_slice_func.sdc $(RELEASE_VIEW_DIR)/tre_slice_shift.sdc
INTEGRATION_COMMAND = make integration-figures RELEASE=$(ATPG_RELEASE)

integration-figures:
	@test -f $(RELEASE_FINAL_DEF) || { echo "missing $(RELEASE_FINAL_DEF): release $(ATPG_RELEASE) is not laid out"; exit 1; }
	$(MAKE) --no-print-directory -o $(RELEASE_FINAL_DEF) $(RELEASE_VIEW_VARS) $(INTEGRATION_VIEWS) views-figures
	python3 scripts/integration_figures.py --views $(RELEASE_VIEW_DIR) --block $(RELEASE_VIEW_DIR)/check \
		--release $(ATPG_RELEASE) --command "$(INTEGRATION_COMMAND)" --out $(INTEGRATION_FIGURES)

# The figures must refuse a fast model written with the slow corner loaded
# beside it, which takes the slow corner's minimum period
INTEGRATION_BAD_DIR = $(RELEASE_VIEW_DIR)/check/mixed

integration-figures-bad:
	@test -f $(RELEASE_VIEW_DIR)/check/figures_fast.txt || { echo "run make integration-figures first"; exit 1; }
	@mkdir -p $(INTEGRATION_BAD_DIR)
	cp $(INTEGRATION_VIEWS) $(INTEGRATION_BAD_DIR)/
	VIEW_LEFS='$(FLOW_LEFS)' VIEW_DEF=$(RELEASE_FINAL_DEF) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	VIEW_SLOW_LIBS='$(call view_libs,SS)' VIEW_FAST_LIBS='$(call view_libs,FF)' \
	VIEW_SPEF=$(RELEASE_VIEW_DIR)/tre_slice_slow.spef VIEW_SDC=$(CURDIR)/constraints/func.sdc \
	VIEW_OUT=$(INTEGRATION_BAD_DIR)/tre_slice_fast.lib \
		$(VIEW_RUN) scripts/timing_model_mixed.tcl > $(INTEGRATION_BAD_DIR)/model.log 2>&1 \
		|| { tail -20 $(INTEGRATION_BAD_DIR)/model.log; exit 1; }
	@if python3 scripts/integration_figures.py --views $(INTEGRATION_BAD_DIR) --block $(RELEASE_VIEW_DIR)/check \
		--release $(ATPG_RELEASE) --command bad --out $(INTEGRATION_BAD_DIR)/figures.inc > $(INTEGRATION_BAD_DIR)/run.log 2>&1; then \
		echo "integration-figures-bad: the mixed fast model was taken"; exit 1; fi
	@cat $(INTEGRATION_BAD_DIR)/run.log
	@grep -q '^INTEGRATION FIGURES FAIL: period of clk in the views does not fall from slow to fast' $(INTEGRATION_BAD_DIR)/run.log
	@echo "integration-figures-bad: the mixed fast model was refused"

.PHONY: integration-figures integration-figures-bad
