# Memory BIST grade of the macro-pin faults on the routed netlist, its
# cross-check on the release RTL, and the check seen refusing wrong claims
# Included by the top Makefile after tools/tools.mk, tb/tb.mk and atpg/atpg.mk.

BIST_GRADE_DIR ?= build/bist_grade$(ATPG_RELEASE_FOLDER)
BIST_GRADE_NETLIST ?= $(RELEASE_ROUTED_NETLIST)
BIST_GRADE_DESCRIPTION ?= $(RELEASE_CHAIN_DESCRIPTION)
BIST_GRADE_FAULTS ?= $(ATPG_FAULTS)
BIST_GRADE_CPUS ?= 0-3
BIST_GRADE_JOBS ?= 4
BIST_GRADE_SEED ?= 1
BIST_GRADE_ALLOWANCE ?= 1000
BIST_GRADE_SCRIPT := atpg/bist_grade.py
BIST_GRADE = python3 $(BIST_GRADE_SCRIPT)

# The netlist, test description and fault list are only read. Naming them
# as prerequisites would let make rebuild the layout behind them.
BIST_GRADE_NEEDS = @for file in $(BIST_GRADE_NETLIST) $(BIST_GRADE_DESCRIPTION) $(BIST_GRADE_FAULTS); do \
	test -f $$file || { echo "missing $$file"; exit 1; }; done

BIST_GRADE_MODELS := $(BIST_GRADE_DIR)/models/fakeram_256x64.v $(BIST_GRADE_DIR)/models/fakeram_256x128.v
BIST_GRADE_REFERENCE := $(BIST_GRADE_DIR)/models/reference/fakeram_256x64.v \
	$(BIST_GRADE_DIR)/models/reference/fakeram_256x128.v
BIST_GRADE_LIMIT := $(BIST_GRADE_DIR)/limit.txt

# Fault copies of the macro models, force tables and the TAP include
bist-grade-setup: $(CELL_MODELS) $(BIST_GRADE_SCRIPT)
	$(BIST_GRADE_NEEDS)
	$(BIST_GRADE) models --out $(BIST_GRADE_DIR)/models rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v
	for bench in netlist reference; do \
		mkdir -p $(BIST_GRADE_DIR)/$$bench; \
		python3 scripts/test_description_svh.py tap $(BIST_GRADE_DESCRIPTION) $(BIST_GRADE_DIR)/$$bench/bist_tap.svh; \
	done
	$(BIST_GRADE) bench --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) \
		--out $(BIST_GRADE_DIR)/netlist
	$(BIST_GRADE) bench --trace-only --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) \
		--out $(BIST_GRADE_DIR)/reference

# Fault-free runs of the copy and of the model itself, both variants. The
# copy must see exactly the model's accesses, and the done limit of the
# grade is the fault-free count plus the allowance.
bist-grade-good: bist-grade-setup
	$(BIST_GRADE) good-plan --plan $(BIST_GRADE_DIR)/good.plan --lanes $(BIST_GRADE_DIR)/good.lanes
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/good.lanes,$(BIST_GRADE_DIR)/good,$(BIST_GRADE_DIR)/netlist,\
		$(addprefix -v ,$(CELL_MODELS)) $(BIST_GRADE_MODELS) $(BIST_GRADE_NETLIST))
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/good.lanes,$(BIST_GRADE_DIR)/good_model,$(BIST_GRADE_DIR)/reference,\
		$(addprefix -v ,$(CELL_MODELS)) $(BIST_GRADE_REFERENCE) $(BIST_GRADE_NETLIST))
	$(BIST_GRADE) good --description $(BIST_GRADE_DESCRIPTION) --pass-status $(BIST_GRADE_DIR)/netlist/bist_tap.svh \
		--plan $(BIST_GRADE_DIR)/good.plan --batch $(BIST_GRADE_DIR)/good \
		--reference-plan $(BIST_GRADE_DIR)/good.plan --reference $(BIST_GRADE_DIR)/good_model \
		--allowance $(BIST_GRADE_ALLOWANCE) --out $(BIST_GRADE_LIMIT)

# Whole grade: every macro-pin fault under both model variants, alone or in
# a shared run, then alone again wherever a shared run can't be judged fault
# by fault
BIST_GRADE_SOURCES = $(addprefix -v ,$(CELL_MODELS)) $(BIST_GRADE_MODELS) $(BIST_GRADE_NETLIST)
BIST_GRADE_JUDGE = $(BIST_GRADE) judge --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) \
	--limit $(BIST_GRADE_LIMIT)

bist-grade: bist-grade-good
	@date +%s > $(BIST_GRADE_DIR)/start
	$(BIST_GRADE) plan --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) --limit $(BIST_GRADE_LIMIT) \
		--seed $(BIST_GRADE_SEED) --plan $(BIST_GRADE_DIR)/grade.plan --lanes $(BIST_GRADE_DIR)/grade.lanes
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/grade.lanes,$(BIST_GRADE_DIR)/grade,$(BIST_GRADE_DIR)/netlist,\
		$(BIST_GRADE_SOURCES))
	$(BIST_GRADE_JUDGE) --plan $(BIST_GRADE_DIR)/grade.plan --batch $(BIST_GRADE_DIR)/grade \
		--rerun-plan $(BIST_GRADE_DIR)/rerun.plan --rerun-lanes $(BIST_GRADE_DIR)/rerun.lanes
	rm -rf $(BIST_GRADE_DIR)/rerun
	@if [ -s $(BIST_GRADE_DIR)/rerun.lanes ]; then $(MAKE) --no-print-directory bist-grade-rerun; fi
	reruns=""; [ -s $(BIST_GRADE_DIR)/rerun.lanes ] && reruns="--plan $(BIST_GRADE_DIR)/rerun.plan --batch $(BIST_GRADE_DIR)/rerun"; \
	$(BIST_GRADE_JUDGE) --plan $(BIST_GRADE_DIR)/grade.plan --batch $(BIST_GRADE_DIR)/grade $$reruns \
		--netlist $(BIST_GRADE_NETLIST) --out $(BIST_GRADE_DIR)/grade.txt --summary $(BIST_GRADE_DIR)/summary.txt \
		--seconds $$(( $$(date +%s) - $$(cat $(BIST_GRADE_DIR)/start) )) --cpus $(BIST_GRADE_CPUS) --jobs $(BIST_GRADE_JOBS)

bist-grade-rerun:
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/rerun.lanes,$(BIST_GRADE_DIR)/rerun,$(BIST_GRADE_DIR)/netlist,\
		$(BIST_GRADE_SOURCES))

.PHONY: bist-grade-setup bist-grade-good bist-grade bist-grade-rerun

# Port levels during a fault-free run: the test description's, then the
# output streams stalled and the input stream busy
bist-conditions: bist-grade-setup
	$(BIST_GRADE) conditions-plan --plan $(BIST_GRADE_DIR)/conditions.plan --lanes $(BIST_GRADE_DIR)/conditions.lanes
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/conditions.lanes,$(BIST_GRADE_DIR)/conditions,$(BIST_GRADE_DIR)/netlist,\
		$(BIST_GRADE_SOURCES))
	$(BIST_GRADE) conditions --plan $(BIST_GRADE_DIR)/conditions.plan --batch $(BIST_GRADE_DIR)/conditions \
		--expect 0000000000000011

# clk, ce_in and we_in faults again from a known power-up word, outside the grade
bist-power-up: bist-grade-setup
	@test -f $(BIST_GRADE_LIMIT) || { echo "missing $(BIST_GRADE_LIMIT): make bist-grade-good first"; exit 1; }
	$(BIST_GRADE) power-up-plan --faults $(BIST_GRADE_FAULTS) --limit $(BIST_GRADE_LIMIT) \
		--plan $(BIST_GRADE_DIR)/power_up.plan --lanes $(BIST_GRADE_DIR)/power_up.lanes
	$(call bist_grade_batch,$(BIST_GRADE_DIR)/power_up.lanes,$(BIST_GRADE_DIR)/power_up,$(BIST_GRADE_DIR)/netlist,\
		$(BIST_GRADE_SOURCES))
	$(BIST_GRADE) power-up --faults $(BIST_GRADE_FAULTS) --limit $(BIST_GRADE_LIMIT) --plan $(BIST_GRADE_DIR)/power_up.plan \
		--lanes $(BIST_GRADE_DIR)/power_up.lanes --batch $(BIST_GRADE_DIR)/power_up

# Release RTL (rtl/ with the release's patches), as a copy of our own
BIST_RTL_DIR := $(BIST_GRADE_DIR)/rtl
$(BIST_RTL_DIR)/rtl.txt: $(SYNTH_RTL) $(ATPG_RTL_PATCHES)
	rm -rf $(BIST_RTL_DIR)/src
	mkdir -p $(BIST_RTL_DIR)/src
	cp -r rtl $(BIST_RTL_DIR)/src/
	for patch in $(ATPG_RTL_PATCHES); do patch -d $(BIST_RTL_DIR)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	find $(BIST_RTL_DIR)/src/rtl -maxdepth 1 -name '*.v' | sort > $@

# Sampled faults alone on the release RTL, then their verdicts against the grade
BIST_CHECK_GRADE ?= $(BIST_GRADE_DIR)/grade.txt
bist-grade-rtl-runs: bist-grade-setup $(BIST_RTL_DIR)/rtl.txt
	@test -f $(BIST_GRADE_LIMIT) || { echo "missing $(BIST_GRADE_LIMIT): make bist-grade-good first"; exit 1; }
	mkdir -p $(BIST_RTL_DIR)/bench
	cp $(BIST_GRADE_DIR)/netlist/bist_tap.svh $(BIST_RTL_DIR)/bench/
	$(BIST_GRADE) bench --rtl --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) \
		--out $(BIST_RTL_DIR)/bench
	$(BIST_GRADE) sample --faults $(BIST_GRADE_FAULTS) --description $(BIST_GRADE_DESCRIPTION) \
		--limit $(BIST_GRADE_LIMIT) --seed $(BIST_GRADE_SEED) --out $(BIST_RTL_DIR)/sample.txt \
		--plan $(BIST_RTL_DIR)/check.plan --lanes $(BIST_RTL_DIR)/check.lanes
	$(call bist_grade_batch,$(BIST_RTL_DIR)/check.lanes,$(BIST_RTL_DIR)/runs,$(BIST_RTL_DIR)/bench,\
		$(BIST_GRADE_RTL_OPTIONS) $(BIST_GRADE_MODELS) $(shell cat $(BIST_RTL_DIR)/rtl.txt))

BIST_CHECK = $(BIST_GRADE) check --description $(BIST_GRADE_DESCRIPTION) --limit $(BIST_GRADE_LIMIT) \
	--plan $(BIST_RTL_DIR)/check.plan --batch $(BIST_RTL_DIR)/runs

bist-grade-check: bist-grade-rtl-runs
	@test -f $(BIST_CHECK_GRADE) || { echo "missing $(BIST_CHECK_GRADE): make bist-grade first"; exit 1; }
	$(BIST_CHECK) --grade $(BIST_CHECK_GRADE) --out $(BIST_RTL_DIR)/check.txt

# The cross-check must refuse a grade in which one detected fault of the
# sample is marked undetected and one undetected fault detected, and name
# exactly those two
bist-grade-bad: bist-grade-rtl-runs
	@test -f $(BIST_CHECK_GRADE) || { echo "missing $(BIST_CHECK_GRADE): make bist-grade first"; exit 1; }
	$(BIST_GRADE) spoil --grade $(BIST_CHECK_GRADE) --sample $(BIST_RTL_DIR)/sample.txt --seed $(BIST_GRADE_SEED) \
		--out $(BIST_RTL_DIR)/bad_grade.txt --fids $(BIST_RTL_DIR)/bad_fids.txt
	@if $(BIST_CHECK) --grade $(BIST_RTL_DIR)/bad_grade.txt --out $(BIST_RTL_DIR)/bad_check.txt \
		> $(BIST_RTL_DIR)/bad_check.log 2>&1; then \
		echo "bist-grade-bad: the check passed the spoiled grade"; exit 1; \
	fi
	@grep -E '^(DISAGREE|bist check:)' $(BIST_RTL_DIR)/bad_check.txt
	@test "$$(grep '^DISAGREE' $(BIST_RTL_DIR)/bad_check.txt | awk '{print $$2}' | sort)" = \
		"$$(sort $(BIST_RTL_DIR)/bad_fids.txt)" \
		|| { echo "bist-grade-bad: the check did not name exactly the two spoiled claims"; exit 1; }
	@echo "bist-grade-bad: the check refused both spoiled claims"

.PHONY: bist-conditions bist-power-up bist-grade-rtl-runs bist-grade-check bist-grade-bad

# Cells that drive a macro input pin alone (hold and repair buffers). Their
# faults are the scan test's UM, and memory BIST sees them as the pin's own,
# so each runs alone with the force on its netlist net, under both variants.
BIST_DRIVER_DIR := $(BIST_GRADE_DIR)/drivers
BIST_DRIVER_STATUS ?= $(ATPG_PATTERN_DIR)/status.txt
BIST_DRIVERS = python3 atpg/bist_drivers.py

bist-driver-grade: bist-grade-setup
	@test -f $(BIST_GRADE_LIMIT) || { echo "missing $(BIST_GRADE_LIMIT): make bist-grade-good first"; exit 1; }
	$(BIST_DRIVERS) select --model $(ATPG_MODEL_DIR)/model.txt --faults $(BIST_GRADE_FAULTS) \
		--status $(BIST_DRIVER_STATUS) --netlist $(BIST_GRADE_NETLIST) --out $(BIST_DRIVER_DIR)/drivers.txt
	$(BIST_DRIVERS) bench --drivers $(BIST_DRIVER_DIR)/drivers.txt --description $(BIST_GRADE_DESCRIPTION) \
		--limit $(BIST_GRADE_LIMIT) --out $(BIST_DRIVER_DIR)
	cp $(BIST_GRADE_DIR)/netlist/bist_tap.svh $(BIST_DRIVER_DIR)/
	$(call bist_grade_batch,$(BIST_DRIVER_DIR)/grade.lanes,$(BIST_DRIVER_DIR)/grade,$(BIST_DRIVER_DIR),\
		$(BIST_GRADE_SOURCES))
	$(BIST_DRIVERS) judge --drivers $(BIST_DRIVER_DIR)/drivers.txt --description $(BIST_GRADE_DESCRIPTION) \
		--limit $(BIST_GRADE_LIMIT) --plan $(BIST_DRIVER_DIR)/grade.plan --batch $(BIST_DRIVER_DIR)/grade \
		--netlist $(BIST_GRADE_NETLIST) --out $(BIST_DRIVER_DIR)/grade.txt --summary $(BIST_DRIVER_DIR)/summary.txt

.PHONY: bist-driver-grade
