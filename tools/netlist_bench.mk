# Testbench runs on a gate-level netlist in the four-state simulator (Poppy)
# Included by the top Makefile after tools/tools.mk, tb/tb.mk and eco/eco.mk.

# One run of the patched testbench on a netlist:
#   make eco-tb-netlist ECO_TB_NETLIST=<netlist.v> ECO_TB_RUN=tap_reset ECO_TB_OUT=<dir>
# The run passes when its last line is BENCH PASS.
ECO_TB_NETLIST ?=
ECO_TB_RUN ?= tap_reset
ECO_TB_OUT ?= $(ECO_DIR)/tb_netlist
ECO_TB_BENCH = $(ECO_SRC)/tb
ECO_TB_MODELS := rtl/models/fakeram_256x64.v rtl/models/fakeram_256x128.v tests/netlist/physical_cells.v

eco-tb-netlist: $(CELL_MODELS) $(ECO_SRC)/tb.txt $(ECO_TB_NETLIST)
	@test -n "$(ECO_TB_NETLIST)" || { echo "ECO_TB_NETLIST must name the netlist"; exit 1; }
	@mkdir -p $(ECO_TB_OUT)
	{ for model in $(CELL_MODELS); do echo "-v $$model"; done; \
	  for file in $(ECO_TB_MODELS) $(ECO_TB_NETLIST); do echo $$file; done; \
	  echo "+incdir+$(ECO_TB_BENCH)"; echo "$(ECO_TB_BENCH)/tre_tb.sv"; } > $(ECO_TB_OUT)/files.f
	$(PINNED) $(call SIM_NETLIST,$(ECO_TB_OUT)/files.f,tre_tb) --seed $(TB_SEED) \
		+test=$(ECO_TB_RUN) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(ECO_TB_OUT)/$(ECO_TB_RUN).log 2>&1; true
	@$(call TB_CHECK,$(ECO_TB_OUT)/$(ECO_TB_RUN).log)
	@echo "netlist $(ECO_TB_RUN): BENCH PASS"

.PHONY: eco-tb-netlist
