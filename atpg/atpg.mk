# Stuck-at pattern generation: engine, netlist model, local redundancy, pattern run and self-tests
# Included by the top Makefile and run from the repository root.

ATPG_NETLIST ?= $(RELEASE_VIEW_DIR)/tre_slice.v
ATPG_TEST_DESCRIPTION ?= $(RELEASE_CHAIN_DESCRIPTION)

# Release whose production test is made. Each release's runs and records stay
# in folders of their own, because make would otherwise take the model or
# patterns of one release as up to date for another whose netlist is older.
# Release 2.0 keeps the folders it had, and a later release gets v<release>
# below them.
ATPG_RELEASE := $(or $(RELEASE),2.2)
ATPG_RELEASE_FOLDER := $(if $(filter 2.0,$(ATPG_RELEASE)),,/v$(ATPG_RELEASE))
ATPG_RELEASE_DIR := build/atpg$(ATPG_RELEASE_FOLDER)

# Patches that turn rtl/ into the release's RTL, for the runs on the RTL
ATPG_RTL_PATCHES = $(if $(filter 2.0,$(ATPG_RELEASE)),eco/tap_reset_rtl.patch,$(if $(filter 2.1,$(ATPG_RELEASE)),$(V21_RTL_PATCHES),$(V22_RTL_PATCHES)))

# Runs repeat exactly only at a fixed seed and thread count, so both are pinned here
ATPG_SEED := 1
ATPG_THREADS ?= 8
ATPG_CPUS ?= 4-11
ATPG_PIN = taskset -c $(ATPG_CPUS)

# Targets the generator may take in all; the fill and fault dropping leave fewer than this on the
# release's netlist, and any target left untried is written as not detected
ATPG_BUDGET := 24000

# Solver limits of the generator. The detection limit is ten times release
# 1.2's, and the cone limit lies above the largest cone of the routed netlist
# (192,710 nodes), so no target is left untried for its size alone.
ATPG_SAT_OPTIONS := --detect-limit 20000000 --miter-limit 50000000 --detect-cone-limit 250000

ATPG_BIN_DIR := build/atpg/bin
ATPG_MODEL_DIR := $(ATPG_RELEASE_DIR)/model
ATPG_REDUNDANCY_DIR := $(ATPG_RELEASE_DIR)/redundancy
ATPG_PATTERN_DIR := $(ATPG_RELEASE_DIR)/patterns
ATPG_FAULTS := $(ATPG_REDUNDANCY_DIR)/faults.txt

ATPG_ENGINE := $(ATPG_BIN_DIR)/tre_atpg
ATPG_SOLVER := $(ATPG_BIN_DIR)/tre_atpg_sat
ATPG_CXX := g++ -O2 -std=c++17 -pthread
ATPG_HEADERS := $(wildcard atpg/engine/*.h)
ATPG_SIM_SOURCES := atpg/engine/model.cpp atpg/engine/sim.cpp atpg/engine/sim_capture.cpp atpg/engine/sim_shift.cpp
ATPG_MODEL_SCRIPTS := atpg/netlist_model.py atpg/verilog_read.py atpg/three_valued.py atpg/fault_list.py \
	atpg/clock_grade.py

# Engine
$(ATPG_ENGINE): atpg/engine/main.cpp $(ATPG_SIM_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) -o $@ atpg/engine/main.cpp $(ATPG_SIM_SOURCES)

$(ATPG_SOLVER): atpg/engine/sat_main.cpp atpg/engine/sat_cli.cpp atpg/engine/sat.cpp $(ATPG_SIM_SOURCES) \
		$(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) -o $@ atpg/engine/sat_main.cpp atpg/engine/sat_cli.cpp atpg/engine/sat.cpp $(ATPG_SIM_SOURCES) -lz3

atpg-bin: $(ATPG_ENGINE) $(ATPG_SOLVER)

# Netlist model and fault list. The model goes to a scratch folder first, so a failed
# run never leaves a partial model that looks up to date.
$(ATPG_MODEL_DIR)/model.txt: $(ATPG_NETLIST) $(ATPG_TEST_DESCRIPTION) $(CELL_MODELS) $(ATPG_MODEL_SCRIPTS)
	rm -rf $(ATPG_MODEL_DIR).part
	$(ATPG_PIN) python3 atpg/netlist_model.py --netlist $(ATPG_NETLIST) --cells $(CELL_MODELS) \
		--test-description $(ATPG_TEST_DESCRIPTION) --out $(ATPG_MODEL_DIR).part
	rm -rf $(ATPG_MODEL_DIR)
	mv $(ATPG_MODEL_DIR).part $(ATPG_MODEL_DIR)

$(ATPG_MODEL_DIR)/faults.txt $(ATPG_MODEL_DIR)/clock_faults.txt $(ATPG_MODEL_DIR)/summary.txt: \
		$(ATPG_MODEL_DIR)/model.txt
	@test -f $@

atpg-model: $(ATPG_MODEL_DIR)/model.txt

# Input-pin faults that the cell's own function hides
$(ATPG_FAULTS): $(ATPG_MODEL_DIR)/model.txt $(ATPG_MODEL_DIR)/faults.txt atpg/local_redundancy.py
	@mkdir -p $(ATPG_REDUNDANCY_DIR)
	$(ATPG_PIN) python3 atpg/local_redundancy.py --model $(ATPG_MODEL_DIR)/model.txt \
		--faults $(ATPG_MODEL_DIR)/faults.txt --out $@.part > $(ATPG_REDUNDANCY_DIR)/log.txt
	@cat $(ATPG_REDUNDANCY_DIR)/log.txt
	mv $@.part $@

atpg-redundancy: $(ATPG_FAULTS)

# Pattern run. Status is written last, so it stands for the whole run.
$(ATPG_PATTERN_DIR)/status.txt: $(ATPG_MODEL_DIR)/model.txt $(ATPG_FAULTS) $(ATPG_MODEL_DIR)/clock_faults.txt \
		$(ATPG_TEST_DESCRIPTION) $(ATPG_ENGINE) $(ATPG_SOLVER) atpg/run_patterns.py atpg/atpg.mk
	rm -f $(ATPG_PATTERN_DIR)/status.txt $(ATPG_PATTERN_DIR)/patterns.txt
	$(ATPG_PIN) python3 atpg/run_patterns.py --model-dir $(ATPG_MODEL_DIR) --faults $(ATPG_FAULTS) \
		--bin-dir $(ATPG_BIN_DIR) --test-description $(ATPG_TEST_DESCRIPTION) --out $(ATPG_PATTERN_DIR) \
		--seed $(ATPG_SEED) --threads $(ATPG_THREADS) --budget $(ATPG_BUDGET) --sat-options="$(ATPG_SAT_OPTIONS)" \
		|| { rm -f $(ATPG_PATTERN_DIR)/status.txt $(ATPG_PATTERN_DIR)/patterns.txt; exit 1; }

$(ATPG_PATTERN_DIR)/patterns.txt $(ATPG_PATTERN_DIR)/run.log: $(ATPG_PATTERN_DIR)/status.txt
	@test -f $@

atpg-patterns: $(ATPG_PATTERN_DIR)/status.txt

# Self-tests on small circuits with known answers. The bad cases must fail, among them a
# pattern run given a detected fault marked redundant.
ATPG_TEST_DIR := build/atpg/selftest

atpg-test: $(ATPG_ENGINE) $(ATPG_SOLVER) build/cells/asap7_R.v
	@mkdir -p $(ATPG_TEST_DIR)
	python3 atpg/tests/run_engine_tests.py --bin $(ATPG_ENGINE)
	python3 atpg/tests/run_engine_tests.py --bin $(ATPG_ENGINE) --cases atpg/tests/engine/bad_full_adder --expect-fail
	python3 atpg/tests/run_engine_tests.py --bin $(ATPG_ENGINE) --cases atpg/tests/engine/bad_tester_order --expect-fail
	python3 atpg/tests/run_sat_tests.py --tool $(ATPG_SOLVER) --out $(ATPG_TEST_DIR)/sat
	! python3 atpg/tests/run_sat_tests.py --tool $(ATPG_SOLVER) --cases atpg/tests/sat_wrong \
		--out $(ATPG_TEST_DIR)/sat_wrong > $(ATPG_TEST_DIR)/sat_wrong.log 2>&1
	grep -q "fault 5: pattern 0 does not detect it" $(ATPG_TEST_DIR)/sat_wrong.log
	grep -q "fault 0: generator says RE, expected SAT" $(ATPG_TEST_DIR)/sat_wrong.log
	@tail -1 $(ATPG_TEST_DIR)/sat_wrong.log
	python3 atpg/tests/run_circuit_tests.py --engine $(ATPG_BIN_DIR) --cells build/cells/asap7_R.v \
		--out $(ATPG_TEST_DIR)/circuits
	! python3 atpg/tests/run_circuit_tests.py --engine $(ATPG_BIN_DIR) --cells build/cells/asap7_R.v \
		--out $(ATPG_TEST_DIR)/circuits_wrong --wrong-answer > $(ATPG_TEST_DIR)/circuits_wrong.log 2>&1
	grep -q "^DISAGREE c17 generator" $(ATPG_TEST_DIR)/circuits_wrong.log
	@tail -1 $(ATPG_TEST_DIR)/circuits_wrong.log
	awk '!done && $$1 == "fault" && "rep=" $$2 == $$6 && $$7 == "class=-" \
		{ sub(/class=-/, "class=redundant:selftest"); done = 1 } { print }' \
		$(ATPG_TEST_DIR)/circuits/c17/model/faults.txt > $(ATPG_TEST_DIR)/c17_false_redundant.txt
	! python3 atpg/run_patterns.py --model-dir $(ATPG_TEST_DIR)/circuits/c17/model \
		--faults $(ATPG_TEST_DIR)/c17_false_redundant.txt --bin-dir $(ATPG_BIN_DIR) \
		--test-description atpg/tests/circuits/c17.json --out $(ATPG_TEST_DIR)/c17_false_redundant --threads 1 \
		> $(ATPG_TEST_DIR)/c17_false_redundant.log 2>&1
	grep "FAILED: 1 faults proved redundant are detected" $(ATPG_TEST_DIR)/c17_false_redundant.log

# Faults the status calls untestable, graded again on the written patterns.
# The bad case marks one detected fault RE and must be refused by name.
ATPG_UNTESTABLE_DIR := $(ATPG_RELEASE_DIR)/untestable
ATPG_STATUS ?= $(ATPG_PATTERN_DIR)/status.txt
ATPG_UNTESTABLE_CHECK = $(ATPG_PIN) python3 atpg/untestable_check.py --model $(ATPG_MODEL_DIR)/model.txt \
	--faults $(ATPG_FAULTS) --patterns $(ATPG_PATTERN_DIR)/patterns.txt --engine $(ATPG_ENGINE) \
	--threads $(ATPG_THREADS)

atpg-untestable-check: $(ATPG_PATTERN_DIR)/status.txt $(ATPG_ENGINE) atpg/untestable_check.py
	$(ATPG_UNTESTABLE_CHECK) --status $(ATPG_STATUS) --out $(ATPG_UNTESTABLE_DIR)/release

atpg-untestable-check-bad: $(ATPG_PATTERN_DIR)/status.txt $(ATPG_ENGINE) atpg/untestable_check.py
	@mkdir -p $(ATPG_UNTESTABLE_DIR)/bad
	awk '!done && $$2 == "DT" && $$4 !~ /integrity-shift/ { $$2 = "RE"; $$3 = "-"; $$4 = "spoiled"; done = 1; \
		print $$1 > "$(ATPG_UNTESTABLE_DIR)/bad/fid.txt" } { print }' $(ATPG_STATUS) > $(ATPG_UNTESTABLE_DIR)/bad/status.txt
	! $(ATPG_UNTESTABLE_CHECK) --status $(ATPG_UNTESTABLE_DIR)/bad/status.txt --out $(ATPG_UNTESTABLE_DIR)/bad \
		> $(ATPG_UNTESTABLE_DIR)/bad/run.log 2>&1
	grep -q "^CONTRADICTED fault $$(cat $(ATPG_UNTESTABLE_DIR)/bad/fid.txt):" $(ATPG_UNTESTABLE_DIR)/bad/run.log
	@test "$$(grep -c '^CONTRADICTED' $(ATPG_UNTESTABLE_DIR)/bad/run.log)" -eq 1
	@tail -2 $(ATPG_UNTESTABLE_DIR)/bad/run.log
	@echo "untestable check: refused the status with fault $$(cat $(ATPG_UNTESTABLE_DIR)/bad/fid.txt) marked RE"

.PHONY: atpg-bin atpg-model atpg-redundancy atpg-patterns atpg-test atpg-untestable-check atpg-untestable-check-bad
