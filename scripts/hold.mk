# Hold cells of a routed layout by stage and cause, with their area and power
# make hold-report [HOLD_STAGES=... HOLD_LOGS=... HOLD_SIGNOFF=... HOLD_OUT=...]

# Stages in flow order as stage=database, the placed design first. Each
# stage's new cells are those not in the stage before it.
HOLD_STAGES ?= place=$(FLOW_RESULTS)/3_place.odb tree=$(FLOW_RESULTS)/4_cts.odb \
  global_route=$(FLOW_RESULTS)/5_1_grt.odb routed_repair=$(FLOW_RESULTS)/5_2_route.odb \
  fill=$(FLOW_RESULTS)/6_final.odb
HOLD_LOGS ?= tree=$(FLOW_LOGS)/4_1_cts.log global_route=$(FLOW_LOGS)/5_1_grt.log \
  routed_repair=$(FLOW_LOGS)/5_2_route_repair.log
# Records of an ECO's edit (added_cell lines), as stage=file
HOLD_EDITS ?=
HOLD_ODB = $(lastword $(subst =, ,$(lastword $(HOLD_STAGES))))
HOLD_SIGNOFF ?= build/signoff/tre_slice
HOLD_SPEF ?= $(HOLD_SIGNOFF)/parasitics/FF.spef
HOLD_OUT ?= build/hold
HOLD_MODES = func bist shift capture
HOLD_CPUS ?= 0
# The stock FF cell libraries and the macros, as the views read them, less
# the platform's stand-in flop libraries and a second SIMPLE RVT release
HOLD_LIBS ?= $(filter-out %_FAKE.lib %_250407.lib.gz,$(call view_libs,FF))

# The power corner's libraries and supply, for the input pins of the hold
# cells in the sign-off run's power
HOLD_POWER_LIBS ?= $(filter-out %_FAKE.lib %_250407.lib.gz,$(call view_libs,TT))
HOLD_POWER_VOLTS ?= 0.7

# Barred cells, and those of them that the delay-cell policy allows in a
# stage, as stage:pattern (* for every stage). Release 1.1's flow bars HB
# cells in every stage, so its routed repairs' HB cells stand outside.
HOLD_BARRED ?= $(FLOW_DONT_USE)
HOLD_DELAY_POLICY ?=

# Release 1.1's hold cells (run hold_03), against which the recovery target
# of half the area is set
HOLD_REFERENCE_CELLS = 3868
HOLD_REFERENCE_AREA_UM2 = 315.03

HOLD_SESSION = taskset -c $(HOLD_CPUS) $(PNR_SCRIPT) -threads 1
HOLD_STAGE_TABLES = $(HOLD_OUT)/stages
HOLD_CENSUS_ENV = HOLD_STAGES='$(HOLD_STAGES)' HOLD_LOGS='$(HOLD_LOGS)' HOLD_EDITS='$(HOLD_EDITS)' HOLD_MESSAGES=$(PNR_MESSAGES) \
  HOLD_BARRED='$(HOLD_BARRED)' HOLD_DELAY_POLICY='$(HOLD_DELAY_POLICY)'

# Cell tables of every stage, then the census, which fails unless every
# new cell of the final layout has exactly one kind
hold-census:
	@rm -rf $(HOLD_STAGE_TABLES) && mkdir -p $(HOLD_STAGE_TABLES)
	@for pair in $(HOLD_STAGES); do \
		stage=$${pair%%=*}; \
		HOLD_STAGE_ODB=$${pair#*=} HOLD_STAGE_CELLS=$(HOLD_STAGE_TABLES)/$$stage.tsv \
			$(HOLD_SESSION) scripts/hold_cells.tcl > $(HOLD_STAGE_TABLES)/$$stage.log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $(HOLD_STAGE_TABLES)/$$stage.log | head -5; exit 1; }; \
	done
	@$(HOLD_CENSUS_ENV) HOLD_OUT=$(HOLD_OUT) tclsh scripts/hold_census.tcl > $(HOLD_OUT)/census.log 2>&1 \
		|| { grep -E 'HOLD (FAIL|UNKNOWN)' $(HOLD_OUT)/census.log | head -25; exit 1; }
	@grep '^HOLD CENSUS' $(HOLD_OUT)/census.log

# One timing session a mode, since each mode's constraints set port delays
# against reference pins that a later SDC in the same session can't replace
hold-report: hold-census
	@for mode in $(HOLD_MODES); do \
		HOLD_ODB=$(HOLD_ODB) HOLD_CELLS=$(HOLD_OUT)/hold_cells.tsv HOLD_SPEF=$(HOLD_SPEF) \
		HOLD_LIBS='$(HOLD_LIBS)' HOLD_OUT=$(HOLD_OUT) HOLD_MODE=$$mode HOLD_SDC=constraints/$$mode.sdc \
			$(HOLD_SESSION) scripts/hold_buffers.tcl > $(HOLD_OUT)/$$mode.log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/$$mode.log | head -10; exit 1; }; \
		grep '^HOLD MODE' $(HOLD_OUT)/$$mode.log; \
	done
	@HOLD_ODB=$(HOLD_ODB) HOLD_CELLS=$(HOLD_OUT)/hold_cells.tsv HOLD_OUT=$(HOLD_OUT) HOLD_MODE=report \
		$(HOLD_SESSION) scripts/hold_buffers.tcl > $(HOLD_OUT)/report.log 2>&1 \
		|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/report.log | head -10; exit 1; }
	@HOLD_CELLS=$(HOLD_OUT)/hold_cells.tsv HOLD_POWER_LIBS='$(HOLD_POWER_LIBS)' HOLD_PIN_CAPS=$(HOLD_OUT)/hold_pin_caps.tsv \
		$(HOLD_SESSION) scripts/hold_pin_caps.tcl > $(HOLD_OUT)/pin_caps.log 2>&1 \
		|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/pin_caps.log | head -10; exit 1; }
	@HOLD_OUT=$(HOLD_OUT) HOLD_SIGNOFF=$(HOLD_SIGNOFF) HOLD_STAGES='$(HOLD_STAGES)' HOLD_POWER_VOLTS=$(HOLD_POWER_VOLTS) \
		HOLD_REFERENCE='$(HOLD_REFERENCE_CELLS) $(HOLD_REFERENCE_AREA_UM2)' \
		tclsh scripts/hold_table.tcl > $(HOLD_OUT)/table.log 2>&1 \
		|| { grep -E 'HOLD FAIL' $(HOLD_OUT)/table.log | head -10; exit 1; }
	@cat $(HOLD_OUT)/hold_report.txt

# Hold slack before repair at the ends that the hold cells serve: one
# session a mode with the hold cells taken out and the wires estimated, on
# the hold cells and endpoints of the last hold-report
hold-slack:
	@for table in hold_cells hold_endpoints; do \
		test -f $(HOLD_OUT)/$$table.tsv || { echo "missing $(HOLD_OUT)/$$table.tsv: make hold-report first"; exit 1; }; \
	done
	@mkdir -p $(HOLD_OUT)/unrepaired
	@for mode in $(HOLD_MODES); do \
		HOLD_ODB=$(HOLD_ODB) HOLD_CELLS=$(HOLD_OUT)/hold_cells.tsv HOLD_ENDPOINTS=$(HOLD_OUT)/hold_endpoints.tsv \
		HOLD_LIBS='$(HOLD_LIBS)' HOLD_SDC=constraints/$$mode.sdc HOLD_MODE=$$mode \
		HOLD_SLACK_TABLE=$(HOLD_OUT)/unrepaired/$$mode.tsv PLATFORM_DIR=$(FLOW_PLATFORM) \
		LAYER_PARASITICS_FILE=flow/parasitics.tcl \
			$(HOLD_SESSION) scripts/hold_unrepaired.tcl > $(HOLD_OUT)/unrepaired/$$mode.log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $(HOLD_OUT)/unrepaired/$$mode.log | head -10; exit 1; }; \
		grep '^HOLD UNREPAIRED' $(HOLD_OUT)/unrepaired/$$mode.log; \
	done
	@HOLD_OUT=$(HOLD_OUT) HOLD_MODES='$(HOLD_MODES)' HOLD_ODB=$(HOLD_ODB) tclsh scripts/hold_slack_table.tcl \
		> $(HOLD_OUT)/unrepaired/table.log 2>&1 \
		|| { grep -E 'HOLD FAIL' $(HOLD_OUT)/unrepaired/table.log | head -10; exit 1; }
	@cat $(HOLD_OUT)/hold_slack.txt

# The census must refuse a final layout in which one hold cell is renamed,
# given a cell that is no delay cell, or renamed as a setup-repair buffer,
# and name that cell
HOLD_BAD_OUT = $(HOLD_OUT)/bad
HOLD_BAD_CASES = rename master disguise
HOLD_LAST_STAGE = $(firstword $(subst =, ,$(lastword $(HOLD_STAGES))))
HOLD_BAD_STAGES = $(filter-out $(lastword $(HOLD_STAGES)),$(HOLD_STAGES)) $(HOLD_LAST_STAGE)=$$out/spoiled.odb

hold-report-bad: hold-census
	@for case in $(HOLD_BAD_CASES); do \
		out=$(HOLD_BAD_OUT)/$$case; \
		rm -rf $$out && mkdir -p $$out/stages; \
		HOLD_ODB=$(HOLD_ODB) HOLD_CELLS=$(HOLD_OUT)/hold_cells.tsv HOLD_SPOIL=$$case \
		HOLD_SPOILED_ODB=$$out/spoiled.odb HOLD_SPOILED_CELL=$$out/spoiled_cell.txt \
			$(HOLD_SESSION) scripts/hold_spoil.tcl > $$out/spoil.log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $$out/spoil.log | head -5; exit 1; }; \
		cp $(HOLD_STAGE_TABLES)/*.tsv $$out/stages/; \
		HOLD_STAGE_ODB=$$out/spoiled.odb HOLD_STAGE_CELLS=$$out/stages/$(HOLD_LAST_STAGE).tsv \
			$(HOLD_SESSION) scripts/hold_cells.tcl > $$out/stages/$(HOLD_LAST_STAGE).log 2>&1 \
			|| { grep -E 'HOLD FAIL|rror' $$out/stages/$(HOLD_LAST_STAGE).log | head -5; exit 1; }; \
		if HOLD_STAGES="$(HOLD_BAD_STAGES)" HOLD_LOGS='$(HOLD_LOGS)' HOLD_EDITS='$(HOLD_EDITS)' HOLD_MESSAGES=$(PNR_MESSAGES) \
			HOLD_BARRED='$(HOLD_BARRED)' HOLD_DELAY_POLICY='$(HOLD_DELAY_POLICY)' HOLD_OUT=$$out \
			tclsh scripts/hold_census.tcl > $$out/census.log 2>&1; then \
			echo "hold-report-bad: the census passed the layout spoiled by $$case"; exit 1; \
		fi; \
		grep -E 'HOLD (FAIL|UNKNOWN)' $$out/census.log; \
		grep -E '^HOLD (FAIL|UNKNOWN)' $$out/census.log | grep -q -F "$$(cat $$out/spoiled_cell.txt)" \
			|| { echo "hold-report-bad: the census did not name $$(cat $$out/spoiled_cell.txt)"; exit 1; }; \
	done
	@echo "hold-report-bad: the census refused every spoiled layout and named the spoiled cell"

.PHONY: hold-census hold-report hold-slack hold-report-bad
