# laypnr runs the flow's stages in place of openroad
PNR_EXE ?= /usr/local/bin/laypnr

# The netlist comes from synthesis, not from the flow's own step, so -o keeps
# make from rebuilding the copied netlist and constraints.
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# One-off scripts on a saved layout, read as DEF
PNR_SCRIPT = $(PNR_EXE) -exit -no_init

# Repair on the detailed routes with the router's own extraction loop;
# release 2.0's takes the flow's barred cells
PNR_ROUTE_REPAIR = $(FLOW_ROOT)/tools/route_eco.tcl
V2_ROUTE_REPAIR = $(FLOW_ROOT)/tools/route_repair.tcl

# The router's messages that the project's scripts read
PNR_MESSAGES = $(FLOW_ROOT)/tools/messages.tcl

# Crosstalk of a routed layout by the router's coupling-aware timing, and its
# list of nets that switching neighbours can throw
PNR_CROSSTALK = $(FLOW_ROOT)/tools/crosstalk.tcl
PNR_CROSSTALK_SPOIL = $(FLOW_ROOT)/tools/crosstalk_spoil.tcl

# Routed repair with the router's crosstalk terms, for release 2.4's ECO
PNR_CROSSTALK_ECO = $(FLOW_ROOT)/tools/crosstalk_eco.tcl
