# Release 2.2: five defects of release 2.1 mended, on copies of release 2.1's
# RTL and testbench
# Included by the top Makefile after writeback/writeback.mk, and run from the
# repository root.

V22_DIR := build/v22
V22_SRC := $(V22_DIR)/src

# Patched copies
# Release 2.1's patches come first, then one patch for each mend. The
# sign-off bench is release 2.0's with the new runs at the ports. The run of
# the command crossing holds one synchronizer back from inside the design,
# which a sign-off bench may not, so it lives in a copy of its own, as do
# release 2.1's runs of held context writes.
V22_MEND_PATCHES := mend/flush_check_rtl.patch mend/aging_epoch_rtl.patch mend/tdo_reset_rtl.patch \
	mend/command_pair_rtl.patch mend/status_keep_rtl.patch
V22_RTL_PATCHES := $(V21_RTL_PATCHES) $(V22_MEND_PATCHES)
V22_TB_PATCHES := eco/tap_reset_tb.patch mend/defects_tb.patch
V22_SKEW_PATCHES := $(V22_TB_PATCHES) mend/command_skew_tb.patch
V22_HOLD_PATCHES := $(V21_HOLD_PATCHES)

define v22_copy
$(V22_SRC)/$(1).txt: $(3) $(wildcard $(2)/*)
	rm -rf $(V22_SRC)/$(1)
	mkdir -p $(V22_SRC)
	cp -r $(2) $(V22_SRC)/$(1)
	for patch in $(3); do \
	  (cd $(V22_SRC)/$(1) && patch -p2 --no-backup-if-mismatch < $(CURDIR)/$$$$patch) || exit 1; \
	done
	find $(V22_SRC)/$(1) -type f | sort > $$@
endef
$(eval $(call v22_copy,rtl,rtl,$(V22_RTL_PATCHES)))
$(eval $(call v22_copy,tb,tb,$(V22_TB_PATCHES)))
$(eval $(call v22_copy,tb_skew,tb,$(V22_SKEW_PATCHES)))
$(eval $(call v22_copy,tb_hold,tb,$(V22_HOLD_PATCHES)))

v22-src: $(V22_SRC)/rtl.txt $(V22_SRC)/tb.txt $(V22_SRC)/tb_skew.txt $(V22_SRC)/tb_hold.txt

.PHONY: v22-src

# A bench build: the name of its folder under build/v22, the RTL list, the
# bench copy and the defines for its file list. Each gives
# v22-NAME-run-RUN (the two-state simulator) and v22-NAME-fourstate-RUN.
# The runs of the mends take the table bank count from TRE_TB_BANKS.
define v22_bench
$(V22_DIR)/$(1)/files.f: $(2) $(V22_SRC)/$(3).txt
	@mkdir -p $(V22_DIR)/$(1)
	{ for cell in $$(TB_CELLS); do echo "-v $$$$cell"; done; \
	  for define in $(4); do echo "+define+$$$$define"; done; \
	  grep '\.v$$$$' $(2); \
	  echo "+incdir+$(V22_SRC)/$(3)"; echo "$(V22_SRC)/$(3)/tre_tb.sv"; } > $$@

$(V22_DIR)/$(1)/verilator/Vtre_tb v22-$(1)-run-% v22-$(1)-fourstate-%: TB_DIR := $(V22_DIR)/$(1)

$(V22_DIR)/$(1)/verilator/Vtre_tb: $(V22_DIR)/$(1)/files.f
	$$(TB_PIN) $$(SIM_VERILATOR) > $(V22_DIR)/$(1)/verilator.log 2>&1 \
		|| { grep -A4 'rror' $(V22_DIR)/$(1)/verilator.log | head -40; exit 1; }

v22-$(1)-run-%: $(V22_DIR)/$(1)/verilator/Vtre_tb
	@mkdir -p $(V22_DIR)/$(1)/logs/verilator
	$$(TB_PIN) $(V22_DIR)/$(1)/verilator/Vtre_tb +test=$$* +seed=$$(TB_SEED) +period_ns=$$(TB_PERIOD_NS) \
		> $(V22_DIR)/$(1)/logs/verilator/$$*.log 2>&1; true
	@$$(call TB_CHECK,$(V22_DIR)/$(1)/logs/verilator/$$*.log)
	@echo "verilator $(1) $$*: BENCH PASS"

v22-$(1)-fourstate-%: $(V22_DIR)/$(1)/files.f
	@mkdir -p $(V22_DIR)/$(1)/logs/fourstate
	$$(TB_PIN) $$(SIM_FOURSTATE) +test=$$* +seed=$$(TB_SEED) +period_ns=$$(TB_PERIOD_NS) \
		> $(V22_DIR)/$(1)/logs/fourstate/$$*.log 2>&1; true
	@$$(call TB_CHECK,$(V22_DIR)/$(1)/logs/fourstate/$$*.log)
	@! grep -m 3 '$$(SIM_FOURSTATE_ASSERT_FAILED)' $(V22_DIR)/$(1)/logs/fourstate/$$*.log \
		|| { echo "four-state $(1) $$*: an RTL assertion failed"; exit 1; }
	@echo "four-state $(1) $$*: BENCH PASS"
endef

# The sign-off bench on the release's RTL, at six and at ten table banks
$(eval $(call v22_bench,tb,$(V22_SRC)/rtl.txt,tb,))
$(eval $(call v22_bench,tb10,$(V22_SRC)/rtl.txt,tb,TRE_TB_BANKS=10))
# The run of the command crossing
$(eval $(call v22_bench,skew,$(V22_SRC)/rtl.txt,tb_skew,))
# Release 2.1's runs of held context writes on the new RTL
$(eval $(call v22_bench,hold,$(V22_SRC)/rtl.txt,tb_hold,))
# The new runs on release 2.1's RTL, where each must fail
$(eval $(call v22_bench,before,$(V21_SRC)/rtl.txt,tb,))
$(eval $(call v22_bench,before10,$(V21_SRC)/rtl.txt,tb,TRE_TB_BANKS=10))
$(eval $(call v22_bench,skewbefore,$(V21_SRC)/rtl.txt,tb_skew,))

# The runs of the mends: each at six and at ten banks in both simulators
# on the new RTL, and each must fail on release 2.1's RTL at six and ten
# banks in the two-state simulator
V22_MEND_RUNS := flush_row255 aging_wrap tdo_trst status_reset
V22_SKEW_RUNS := command_skew

v22-mend-bench:
	@failed=""; \
	for run in $(V22_MEND_RUNS); do \
	  for bench in tb tb10; do \
	    $(MAKE) --no-print-directory v22-$$bench-run-$$run || failed="$$failed verilator-$$bench:$$run"; \
	    $(MAKE) --no-print-directory v22-$$bench-fourstate-$$run || failed="$$failed four-state-$$bench:$$run"; \
	  done; \
	done; \
	for run in $(V22_SKEW_RUNS); do \
	  $(MAKE) --no-print-directory v22-skew-run-$$run || failed="$$failed verilator-skew:$$run"; \
	  $(MAKE) --no-print-directory v22-skew-fourstate-$$run || failed="$$failed four-state-skew:$$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "runs of the mends failed:$$failed"; exit 1; fi; \
	echo "runs of the mends passed"

# Each run of a mend must fail on release 2.1's RTL, with BENCH FAIL as
# its last line, and not for want of a build. The two-state simulator
# reports the bench's error and its abort after that line.
V22_ABORT_LINES = grep -v -e '%Error: ' -e '^Aborting'
v22-mend-before:
	@$(MAKE) --no-print-directory $(V22_DIR)/before/verilator/Vtre_tb $(V22_DIR)/before10/verilator/Vtre_tb \
		$(V22_DIR)/skewbefore/verilator/Vtre_tb
	@passed=""; \
	for run in $(V22_MEND_RUNS); do \
	  for bench in before before10; do \
	    if $(MAKE) --no-print-directory v22-$$bench-run-$$run > /dev/null 2>&1; then passed="$$passed $$bench:$$run"; \
	    else grep -v $(SIM_REPORT_LINES) $(V22_DIR)/$$bench/logs/verilator/$$run.log | $(V22_ABORT_LINES) | tail -n 1 | grep -q '^BENCH FAIL' \
	      || passed="$$passed $$bench:$$run(no-verdict)"; \
	      echo "release 2.1 $$bench $$run: $$(grep -m 1 'BENCH FAIL' $(V22_DIR)/$$bench/logs/verilator/$$run.log)"; fi; \
	  done; \
	done; \
	for run in $(V22_SKEW_RUNS); do \
	  if $(MAKE) --no-print-directory v22-skewbefore-run-$$run > /dev/null 2>&1; then passed="$$passed skew:$$run"; \
	  else grep -v $(SIM_REPORT_LINES) $(V22_DIR)/skewbefore/logs/verilator/$$run.log | $(V22_ABORT_LINES) | tail -n 1 | grep -q '^BENCH FAIL' \
	    || passed="$$passed skew:$$run(no-verdict)"; \
	    echo "release 2.1 skew $$run: $$(grep -m 1 'BENCH FAIL' $(V22_DIR)/skewbefore/logs/verilator/$$run.log)"; fi; \
	done; \
	if [ -n "$$passed" ]; then echo "runs that did not fail on release 2.1:$$passed"; exit 1; fi; \
	echo "every run of the mends fails on release 2.1"

# Release 2.1's runs of held context writes, on the new RTL
V22_HOLD_RUNS := $(V21_HOLD_RUNS)

v22-hold-bench:
	@failed=""; \
	for run in $(V22_HOLD_RUNS); do \
	  $(MAKE) --no-print-directory v22-hold-run-$$run || failed="$$failed verilator:$$run"; \
	  $(MAKE) --no-print-directory v22-hold-fourstate-$$run || failed="$$failed four-state:$$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "runs of held context writes failed:$$failed"; exit 1; fi; \
	echo "runs of held context writes passed"

# The sign-off bench's runs on the new RTL
v22-bench:
	@failed=""; \
	for run in $(TB_RUNS) $(V22_MEND_RUNS); do \
	  $(MAKE) --no-print-directory v22-tb-run-$$run || failed="$$failed verilator:$$run"; \
	  $(MAKE) --no-print-directory v22-tb-fourstate-$$run || failed="$$failed four-state:$$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off bench runs failed:$$failed"; exit 1; fi; \
	echo "sign-off bench runs passed"

.PHONY: v22-mend-bench v22-mend-before v22-hold-bench v22-bench

# Lock, design, bench, coverage and mutants of release 2.2 by the sign-off
# command, as CI runs them
v22-bench-signoff: $(V22_SRC)/rtl.txt $(V22_SRC)/tb.txt
	signoff run signoff/tre_slice_v22.toml --only lock,design,bench,coverage,mutants --out build/signoff/v22-ci

.PHONY: v22-bench-signoff
