# tre_slice on ASAP7, flat, with our own floorplan, scan and grid hooks
export DESIGN_NAME     = tre_slice
export DESIGN_NICKNAME = tre_slice
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_DIR)/../build/synth/tre_slice.v)
export SDC_FILE            ?= $(abspath $(FLOW_DIR)/../constraints/flow.sdc)

# Libraries
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export TABLE_BANK_MASTER   = fakeram_256x128
export FLOW_CONTEXT_MASTER = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FLOW_CONTEXT_MASTER).lef \
                         $(PLATFORM_DIR)/lef/$(TABLE_BANK_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(FLOW_CONTEXT_MASTER).lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(TABLE_BANK_MASTER).lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline at 52% utilization and 4:1, both sides on the 100 um bump period
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT      = 4
export OUTLINE_PERIOD      = 100
export OUTLINE_MARGIN_X    = 1.080
export OUTLINE_MARGIN_Y    = 1.080
export OUTLINE_FILE       ?= $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/keep_registers.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PORT_LAYER_H       = M4
export PORT_LAYER_V       = M5
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export FASTROUTE_TCL      = $(FLOW_DIR)/global_route.tcl

# Macros, channels and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/channels.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# The platform's 10 um placement halo would keep the bank slices off the
# fronts of their banks, so it is cut to the rows' own halo.
export MACRO_PLACE_HALO    = 2 2
export CHANNEL_MIN         = 18
export SPINE_MIN           = 60
export TEST_COLUMN_MIN     = 6
export TAP_DISTANCE        = 25

# Power grid and bumps
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL     = $(FLOW_DIR)/bumps.tcl
export BUMP_PITCH       = 50
export BUMP_PAD         = 16
export BUMP_SOURCES     = $(WORK_HOME)/power_sources.toml

# Placement
# Cells spread to a little over the average density, so that the spine has
# no empty corners for a scan chain to jump across
export PLACE_DENSITY_LB_ADDON = 0.1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_WINDOW            = 60
export SCAN_SLICE_WIDTH       = 6
# Hops are bridged from 55 um, below the 60 um rule, because legalization
# still moves the cells.
export SCAN_HOP_LIMIT         = 55

# Wire values for every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS    = -max_skew 40
# Chains are regrouped by clock leaf in stretches of this many cells
export SCAN_REGROUP_STRETCH = 32

# Repair after the tree runs in our own hook, behind the constraints read
# again, so that port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export TIMING_SDC_FILE        = $(SDC_FILE)

# Repair margins, in the libraries' ps
# Hold is repaired to 10 ps on estimated wires, at the clock tree and at
# global routing. On the route_05 layout the global-route estimate read hold
# up to 9.5 ps better than sign-off's extraction at 99.9% of the ends within
# 40 ps (19 ps at the worst end), and the flow's own extraction up to 5.2 ps
# better at every end (run hold_02). The routed repair then mends the
# ends that extraction finds under 6 ps.
export HOLD_SLACK_MARGIN    = 10
export ROUTED_HOLD_MARGIN   = 6
export ROUTED_REPAIR_ROUNDS = 3
