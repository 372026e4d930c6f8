# Simulator recipes of the memory BIST grade (Poppy)
# Included by the top Makefile after atpg/bist.mk.

# One batch: every row of a lanes file from one compile, each row one
# single-threaded process, BIST_GRADE_JOBS at once. The judgement reads each
# row's record and output, so a failed row is named there.
# $(1) lanes, $(2) output folder, $(3) include folder, $(4) sources
BIST_GRADE_ROW_SECONDS ?= 600
define bist_grade_batch
	rm -rf $(2)
	taskset -c $(BIST_GRADE_CPUS) poppy batch --plain --lanes $(1) --out $(2) -j $(BIST_GRADE_JOBS) \
		--timeout $(BIST_GRADE_ROW_SECONDS) --threads 1 --build-threads 1 -nospecify --timescale 1ns/1ps \
		--top bist_grade_tb -I $(3) $(4) tests/netlist/bist_grade_tb.sv > $(2).log 2>&1 \
		|| { grep -m 3 -i error $(2).log; tail -2 $(2).log; }
endef

# Kit cells and the RTL's defines for the release RTL runs
BIST_GRADE_RTL_OPTIONS = $(addprefix -v ,$(TB_CELLS)) +define+SYNTHESIS
