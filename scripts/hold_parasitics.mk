# Hold under the flow's wire models against sign-off's extraction
# make hold-parasitics PAR_SIGNOFF_SPEF=build/signoff/NAME/parasitics/FF.spef

PAR_ODB ?= $(FLOW_RESULTS)/6_final.odb
PAR_FLOW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PAR_SIGNOFF_SPEF ?= build/signoff/tre_slice/parasitics/FF.spef
PAR_MODE ?= shift
PAR_OUT ?= build/hold_parasitics/$(PAR_MODE)
PAR_CPUS ?= 12-13

hold-parasitics:
	@mkdir -p $(PAR_OUT)
	PAR_ODB=$(PAR_ODB) PAR_LIBS='$(call view_libs,FF)' PAR_SDC=constraints/$(PAR_MODE).sdc \
	PAR_FLOW_SPEF=$(PAR_FLOW_SPEF) PAR_SIGNOFF_SPEF=$(PAR_SIGNOFF_SPEF) PAR_OUT=$(PAR_OUT) \
	PLATFORM_DIR=$(FLOW_PLATFORM) LAYER_PARASITICS_FILE=flow/parasitics.tcl \
	GLOBAL_ROUTE_TCL=flow/global_route.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	MIN_CLK_ROUTING_LAYER=M4 \
		taskset -c $(PAR_CPUS) $(PNR_SCRIPT) -threads 2 scripts/hold_parasitics.tcl \
		> $(PAR_OUT)/run.log 2>&1; status=$$?; \
		grep -E '^(model|placement|global_route|flow_extraction|FIGURE|HOLD)' $(PAR_OUT)/run.log; \
		grep -m 3 -E '^\[ERROR|^Error' $(PAR_OUT)/run.log; \
		[ $$status -eq 0 ] && grep -q '^FIGURE hold_model_excess_max_flow_extraction' $(PAR_OUT)/run.log

.PHONY: hold-parasitics
