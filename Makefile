# tre_slice: RTL to placed design, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/tre_slice.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include model/murphi.mk
-include scripts/ir.mk
include scripts/hold_parasitics.mk
include scripts/hold.mk
include tb/tb.mk
include eco/eco.mk
include tools/eco.mk
include writeback/writeback.mk
include mend/mend.mk
include layout/layout.mk
include layout/release.mk
include tools/v2.mk
include tools/v21.mk
include tools/v22.mk
include tools/netlist_bench.mk
include scripts/worst_paths.mk
include scripts/crosstalk.mk
include crosstalk/crosstalk.mk
include tools/v24.mk

# Production patterns of the release's layout: the pattern set is made from
# the chain description, and the hand-off's STIL and test description from
# it. The release is 2.4 unless RELEASE=2.0, 2.1 or 2.2 is given.
RELEASE ?= 2.4
ifeq ($(RELEASE),2.0)
RELEASE_PREFIX := V2
RELEASE_TARGET := v2
else ifeq ($(RELEASE),2.1)
RELEASE_PREFIX := V21
RELEASE_TARGET := v21
else ifeq ($(RELEASE),2.2)
RELEASE_PREFIX := V22
RELEASE_TARGET := v22
else ifeq ($(RELEASE),2.4)
RELEASE_PREFIX := V24
RELEASE_TARGET := v24
else
$(error RELEASE must be 2.0, 2.1, 2.2 or 2.4)
endif

RELEASE_VIEWS := $(RELEASE_TARGET)-views
RELEASE_VIEW_DIR = $($(RELEASE_PREFIX)_VIEW_DIR)
RELEASE_VIEW_VARS = $($(RELEASE_PREFIX)_VIEW_VARS)
RELEASE_FINAL_DEF = $($(RELEASE_PREFIX)_FINAL_DEF)
RELEASE_ROUTED_NETLIST = $($(RELEASE_PREFIX)_ROUTED_NETLIST)
RELEASE_CHAIN_DESCRIPTION = $($(RELEASE_PREFIX)_CHAIN_DESCRIPTION)
RELEASE_TEST_DESCRIPTION = $($(RELEASE_PREFIX)_TEST_DESCRIPTION)
ATPG_NETLIST := $(RELEASE_VIEW_DIR)/tre_slice.v
ATPG_TEST_DESCRIPTION := $(RELEASE_CHAIN_DESCRIPTION)
STIL_FILE := $(RELEASE_VIEW_DIR)/tre_slice.stil
RTL_REPLAY_DESCRIPTION := $(RELEASE_CHAIN_DESCRIPTION)
include atpg/atpg.mk
include atpg/stil.mk
include atpg/serial.mk
include atpg/release.mk
include tools/atpg_replay.mk
include tools/atpg_faults.mk
include tools/atpg_rtl.mk
include atpg/bist.mk
include tools/atpg_bist.mk

.PHONY: help test ci model-check bench-signoff early floorplan-check place-checks signoff own-checks release-1.0 \
	release-1.1 release-2.0 release-2.1 release-2.2 views pattern-checks

help:
	@echo "make test        what CI runs: model, bench, mutants, placement, equivalence, early sign-off, floorplan"
	@echo "make synth       synthesis into build/synth"
	@echo "make flow-place  floorplan, scan and global placement into build/flow"
	@echo "make equiv       placed netlist against the RTL"
	@echo "make model       Murphi models (outside CI)"
	@echo "make views       hand-off of release 2.4, with the pattern set, into build/v24/views (RELEASE=2.2, 2.1 or 2.0: build/v22, build/v21, build/v2)"
	@echo "make views-check LEF pins and timing models against the routed layout"
	@echo "make signoff     release 2.4: its layout signed off, its pattern set made and checked (RELEASE=2.2, 2.1 or 2.0: that release)"
	@echo "make release-2.2 release 2.2 alone: its layout signed off, its pattern set made and checked"
	@echo "make release-2.1 release 2.1 alone: its layout signed off, its pattern set made and checked"
	@echo "make release-2.0 release 2.0 alone: its layout signed off, its pattern set made and checked"
	@echo "make release-1.1 release 1.1 alone: release 1.0 rebuilt, the ECO on it, its sign-off and checks"
	@echo "make release-1.0 release 1.0 alone: its sign-off and checks"
	@echo "make pattern-checks  STIL read-back and the replay of the pattern set on the routed netlist"
	@echo "make fault-check     forced-fault cross-check of the pattern set on the routed netlist"
	@echo "make rtl-replay rtl-replay-mutant  the pattern set on the release RTL and on one RTL mutant"
	@echo "make bist-grade  memory BIST grade of every macro-pin fault on the routed netlist"
	@echo "make bist-grade-check bist-grade-bad  the grade against sampled faults on the release RTL, and a spoiled grade refused"
	@echo "make crosstalk   setup and hold with the delay of switching neighbours, and the nets they can throw"
	@echo "make v24-eco v24-route v24-final v24-own-checks v24-signoff  release 2.4's steps: the crosstalk ECO on release 2.2's routed layout"
	@echo "make v22-synth v22-place v22-route v22-final v22-own-checks v22-signoff  release 2.2's steps (v21-*, v2-* for 2.1, 2.0)"
	@echo "make v22-mend-bench v22-mend-before  the runs of release 2.2's mends, and each of them failing on release 2.1"

# Reference model and its generated cases
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Bench, design and lock checks by the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Constraints and taps on the placed design
early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

floorplan-check: $(FLOW_PLACED)
	$(MAKE) --no-print-directory flow-check

# Unconstrained endpoints, unmatched constraints, illegal macros, loose supplies
ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram_256x128.lef
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)) \
	$(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeram_256x128.lib

place-checks: $(FLOW_PLACED)
	@mkdir -p build/check_placed
	CHECK_DEF=$(FLOW_PLACED) CHECK_SDC=constraints/flow.sdc CHECK_OUT=build/check_placed \
	CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS)' DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		$(PNR_SCRIPT) -threads 4 scripts/check_placed.tcl > build/check_placed/log 2>&1 \
		|| { grep -E 'FIGURE|unmatched|illegal|unconnected|FAIL|rror' build/check_placed/log | head -30; exit 1; }
	@grep -E 'FIGURE|PASS' build/check_placed/log

test: tools-present model-check atpg-test stil-test bench-signoff eco-bench-signoff v21-bench-signoff v22-bench-signoff flow-place place-checks equiv early \
	floorplan-check

ci: test

# Whole sign-off from a clean checkout: layout to GDS, views, the sign-off
# command, then the project's own checks on the routed design. Every step
# runs; the target fails at the end if any of them failed.
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

own-checks: flow-final
	@failed=""; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(ROUTED_NETLIST) || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory bist-tap BIST_TAP_NETLIST=$(ROUTED_NETLIST) TEST_DESCRIPTION=$(VIEW_DIR)/tre_slice_test.json \
		|| failed="$$failed bist-tap"; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ROUTED_NETLIST) TEST_DESCRIPTION=$(VIEW_DIR)/tre_slice_test.json \
		|| failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-capture SCAN_NETLIST=$(ROUTED_NETLIST) TEST_DESCRIPTION=$(VIEW_DIR)/tre_slice_test.json \
		|| failed="$$failed scan-capture"; \
	$(MAKE) --no-print-directory ir IR_DEF=$(FLOW_FINAL_DEF) IR_NETLIST=$(ROUTED_NETLIST) \
		TEST_DESCRIPTION=$(VIEW_DIR)/tre_slice_test.json || failed="$$failed ir"; \
	tclsh scripts/slvt_share.tcl $(ROUTED_NETLIST) || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory flow-check || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory views-check || failed="$$failed views"; \
	$(MAKE) --no-print-directory hold-report || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory hold-parasitics-released || failed="$$failed hold-parasitics"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Release 1.0 on its own: the whole sign-off of the frozen design
release-1.0: flow-final views-1.0
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/tre_slice || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Release 1.1 on its own: the release-1.0 layout rebuilt from the frozen RTL
# and scripts, the ECO on it, its whole sign-off and our checks on its layout
release-1.1: flow-final views-1.0 eco-signoff

# Hand-off of the release: its views, the production patterns as STIL and
# the test description that names them
views: $(RELEASE_VIEWS) $(STIL_FILE) $(RELEASE_TEST_DESCRIPTION)
	@ls $(RELEASE_VIEW_DIR)

# Our checks of the pattern set in the release run: the STIL read back and
# the set replayed on the routed netlist, whole by parallel load and in part
# through the scan ports. The forced-fault cross-check (fault-check) and the
# replay on the RTL and its mutant (rtl-replay, rtl-replay-mutant) are runs
# of their own on the same netlist and patterns.
PATTERN_CPUS ?= 4-11
PATTERN_JOBS ?= 8

pattern-checks: views
	@failed=""; \
	$(MAKE) --no-print-directory stil-roundtrip || failed="$$failed stil-roundtrip"; \
	$(MAKE) --no-print-directory atpg-untestable-check || failed="$$failed untestable-check"; \
	$(if $(BIST_DRIVER_GRADE_RECORD),$(MAKE) --no-print-directory bist-driver-report-bad || failed="$$failed driver-report-bad";) \
	$(MAKE) --no-print-directory replay CPUS=$(PATTERN_CPUS) REPLAY_JOBS=$(PATTERN_JOBS) || failed="$$failed replay"; \
	sha256sum $(ATPG_NETLIST) $(ATPG_PATTERN_DIR)/patterns.txt $(STIL_FILE); \
	if [ -n "$$failed" ]; then echo "pattern checks failed:$$failed"; exit 1; fi; \
	echo "pattern checks passed"

# The release's layout built from the sources and signed off, and its
# production patterns made, graded with the committed records of the BIST
# and serial grades, written into the hand-off and checked
# The pattern set and its checks run beside the sign-off run and our own
# checks, each with its log, and the target fails if either failed.
RELEASE_DIR = $($(RELEASE_PREFIX)_DIR)

signoff: $(RELEASE_TARGET)-final $(RELEASE_VIEWS)
	@mkdir -p $(RELEASE_DIR); status=0; \
	$(MAKE) --no-print-directory pattern-checks > $(RELEASE_DIR)/pattern_checks.log 2>&1 & patterns=$$!; \
	$(MAKE) --no-print-directory $(RELEASE_TARGET)-signoff || status=1; \
	wait $$patterns || { status=1; echo "pattern checks failed"; }; \
	cat $(RELEASE_DIR)/pattern_checks.log; \
	exit $$status

# Releases 2.0, 2.1 and 2.2 on their own: each one's whole sign-off with its
# pattern set
release-2.0:
	$(MAKE) --no-print-directory signoff RELEASE=2.0

release-2.1:
	$(MAKE) --no-print-directory signoff RELEASE=2.1

release-2.2:
	$(MAKE) --no-print-directory signoff RELEASE=2.2
