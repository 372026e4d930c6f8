# Release 2.4: release 2.2's routed layout with the crosstalk ECO
# Included by the top Makefile after layout/release.mk and scripts/crosstalk.mk.
# The ECO runs on a copy of release 2.2's routed database, which make
# rebuilds from its own sources first.

V24_DIR     := build/v24
V24_WORK    := $(FLOW_ROOT)/$(V24_DIR)/flow
V24_RESULTS  = $(V24_WORK)/results/asap7/tre_slice/base
V24_LOGS     = $(V24_WORK)/logs/asap7/tre_slice/base
V24_REPORTS  = $(V24_WORK)/reports/asap7/tre_slice/base
V24_SRC     := $(V22_SRC)
V24_NETLIST := $(V22_NETLIST)

V24_MAKE = $(FLOW_PINNED) $(MAKE) --no-print-directory -C $(V24_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(V22_CONFIG) WORK_HOME=$(V24_WORK) LAYOUT_SCRIPTS=$(abspath $(V22_SRC))/flow \
  NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(V22_NETLIST)) \
  SDC_FILE=$(abspath $(V22_SDC)) DONT_USE_CELLS='$(V22_DONT_USE)' OPENROAD_EXE=$(PNR_EXE) \
  -o $(V24_RESULTS)/1_2_yosys.v -o $(V24_RESULTS)/1_2_yosys.sdc

# ECO settings
# The clock net that the router flags at FF on release 2.2 (run xtalk_05)
V24_SPACED_NETS = clknet_0_u_egress__0647_
# The repair aims at no negative setup slack with coupling in func, where
# release 2.2 reads -279 ps, and at 2 ps of hold with coupling. Each round
# is kept only if it gains, so it may take up to twelve.
V24_ECO_SETUP_AIM = 0
V24_ECO_HOLD_AIM  = 2
V24_ECO_ROUNDS    = 12
# The thread count at which the ECO's result was measured (run xtalk_05)
V24_ECO_THREADS   = 4

V24_ECO_LOG = $(V24_LOGS)/5_9_crosstalk_eco_bist.log

# One session a mode, since each mode's constraints set port delays that a
# later SDC in the same session can't replace: func first, with the spaced
# clock net, then bist, whose memory paths func does not time
V24_ECO_SESSION = ECO_LIBS_SS='$(call xtalk_libs,SS)' ECO_LIBS_FF='$(call xtalk_libs,FF)' \
  ECO_REPAIR=$(PNR_CROSSTALK_ECO) ECO_SETUP_AIM=$(V24_ECO_SETUP_AIM) ECO_HOLD_AIM=$(V24_ECO_HOLD_AIM) \
  ECO_ROUNDS=$(V24_ECO_ROUNDS) RCX_RULES=$(XTALK_RULES) HOLD_CELLS='HB*xp67_ASAP7_75t_*' \
  DONT_USE_CELLS='$(V22_DONT_USE)' FILL_CELLS='$(V24_FILL_CELLS)' \
  $(FLOW_PINNED) $(PNR_SCRIPT) -threads $(V24_ECO_THREADS) crosstalk/eco.tcl

# The ECO starts from release 2.2's final database. Its stage logs and
# reports come along, so that the figures and checks of the routed layout
# find the history of the database that they read.
$(V24_RESULTS)/5_route.odb: $(V22_FINAL_DEF) crosstalk/eco.tcl \
  $(PNR_CROSSTALK_ECO) tools/crosstalk_aim.tcl constraints/func_v22.sdc constraints/bist_v22.sdc \
  constraints/func.sdc constraints/bist.sdc constraints/tdo_reset.sdc constraints/tre_slice.sdc
	rm -rf $(V24_WORK)
	mkdir -p $(V24_RESULTS) $(V24_LOGS) $(V24_REPORTS)
	cp -r $(V22_LOGS)/. $(V24_LOGS)/
	cp -r $(V22_REPORTS)/. $(V24_REPORTS)/
	cp $(V22_WORK)/outline.mk $(V22_WORK)/power_sources.toml $(V24_WORK)/
	cp $(V22_RESULTS)/6_final.sdc $(V24_RESULTS)/5_route.sdc
	ECO_START=$(V22_RESULTS)/6_final.odb ECO_OUT=$(V24_RESULTS)/5_9_crosstalk_eco_func.odb \
	ECO_SDC=constraints/func_v22.sdc ECO_SPACED_NETS='$(V24_SPACED_NETS)' \
		$(V24_ECO_SESSION) > $(V24_LOGS)/5_9_crosstalk_eco_func.log 2>&1 \
		|| { tail -20 $(V24_LOGS)/5_9_crosstalk_eco_func.log; exit 1; }
	grep -q '^Crosstalk ECO written' $(V24_LOGS)/5_9_crosstalk_eco_func.log
	ECO_START=$(V24_RESULTS)/5_9_crosstalk_eco_func.odb ECO_OUT=$@.part \
	ECO_SDC=constraints/bist_v22.sdc ECO_SPACED_NETS= \
		$(V24_ECO_SESSION) > $(V24_ECO_LOG) 2>&1 || { tail -20 $(V24_ECO_LOG); exit 1; }
	grep -q '^Crosstalk ECO written' $(V24_ECO_LOG)
	grep -h -A2 '^coupled\|^plain\|^cells\|^spaced' $(V24_LOGS)/5_9_crosstalk_eco_func.log $(V24_ECO_LOG)
	mv $@.part $@

# The kit's fill and decap cells in each threshold voltage, in the flow's order
V24_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

V24_FINAL_DEF = $(V24_RESULTS)/6_final.def
V24_FINAL_GDS = $(V24_RESULTS)/6_final.gds

$(V24_FINAL_DEF): $(V24_RESULTS)/5_route.odb
	$(V24_MAKE) do-finish

$(V24_FINAL_GDS): $(V24_FINAL_DEF)
	$(V24_MAKE) do-gds

v24-eco: $(V24_RESULTS)/5_route.odb
v24-route: $(V24_FINAL_GDS)

.PHONY: v24-eco v24-route

# Floorplan and scan targets of the routed layout
v24-floorplan-check: $(V24_FINAL_DEF) $(V24_SRC)/scripts.txt
	CHECK_DEF=$(V24_FINAL_DEF) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_LEFS='$(FLOW_LEFS)' \
	  $(FLOW_PINNED) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  $(V24_SRC)/scripts/check_floorplan.tcl

.PHONY: v24-floorplan-check

# Sign-off and checks, as for release 2.2
V24_SIGNOFF       = signoff/tre_slice_v24.toml
V24_SIGNOFF_OUT   = build/signoff/tre_slice-v24
V24_SOURCES       = $(V22_SOURCES)
V24_BENCH         = $(V22_BENCH)
V24_IR_VARS       = $(V22_IR_VARS)
V24_RUNS          = $(V22_RUNS)
V24_CAPTURE_ARGS  = $(V22_CAPTURE_ARGS)
V24_SDC_SUFFIX    = $(V22_SDC_SUFFIX)
# The crosstalk analysis gates release 2.4, whose ECO meets its bounds
V24_CROSSTALK_MISS = { echo "crosstalk analysis of release 2.4 failed its bounds"; status=1; }

$(eval $(call release_checks,V24,v24,2.4))

# Hold cells by stage: release 2.2's stages, then the ECO's two sessions.
# The bist session's log goes unread, since it added no hold cell there.
V24_HOLD_VARS = HOLD_STAGES='place=$(V22_RESULTS)/3_place.odb tree=$(V22_RESULTS)/4_cts.odb \
  global_route=$(V22_RESULTS)/5_1_grt.odb routed_repair=$(V22_RESULTS)/5_2_route.odb \
  fill=$(V22_RESULTS)/6_final.odb crosstalk_func=$(V24_RESULTS)/5_9_crosstalk_eco_func.odb \
  crosstalk_bist=$(V24_RESULTS)/6_final.odb' \
  HOLD_LOGS='tree=$(V22_LOGS)/4_1_cts.log global_route=$(V22_LOGS)/5_1_grt.log \
  routed_repair=$(V22_LOGS)/5_2_route_repair.log crosstalk_func=$(V24_LOGS)/5_9_crosstalk_eco_func.log' \
  HOLD_DELAY_POLICY='*:HB*xp67_ASAP7_75t_*' \
  HOLD_SIGNOFF=$(V24_SIGNOFF_OUT) HOLD_OUT=$(V24_DIR)/hold
