# tre_slice release 2.0: release 1.0's settings, with hold mended where it arises
LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LAYOUT_DIR)/../flow/config.mk

# Scan steps: patched copies of release 1.0's scripts, made by layout/layout.mk
LAYOUT_SCRIPTS ?= $(abspath $(LAYOUT_DIR)/../build/v2/src/flow)
export LAYOUT_SCRIPTS
export POST_FLOORPLAN_TCL    = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/tap_gather.tcl
export PRE_CTS_TCL           = $(LAYOUT_SCRIPTS)/cts_prepare.tcl

# Clock tree
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_finish.tcl

# Delay cells for hold repair alone, in every stage: the tree's and global
# routing's repairs take them through hold_cells.tcl, the routed repair in a
# pass of its own
export HOLD_CELLS           = HB*xp67_ASAP7_75t_*
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/hold_cells.tcl

# Setup margins
# Release 2.0's gate is 60 ps of setup at SS in sign-off, and a first layout
# at no margin ended at 40 ps on the flow's extraction. The margin is spent
# on the routed wires, where the flow read 3 ps under sign-off on release
# 1.1. Margins of 60 and 20 ps at the tree and global route cost up to
# 130 um2 of cells and 0.1 mW over release 1.1's, and 5 ps kept both within
# the release's gates.
export SETUP_SLACK_MARGIN  = 5
export ROUTED_SETUP_MARGIN = 70

# Routed repair margin
# The flow's extraction read hold up to 9.2 ps better than sign-off's at one
# end of release 1.1's layout, and 5.2 ps on an earlier one (runs hold_02 and
# eco_01), so the routed repair pads hold to 12 ps.
export ROUTED_HOLD_MARGIN = 12

# Macro clocks: how far up the tree a macro's clock may move, the setup
# slack that both of its sides keep, and the hold at its inputs that ends
# the move, in ps
export MACRO_CLOCK_LEVELS = 3
export MACRO_SETUP_FLOOR  = 60
export MACRO_HOLD_AIM     = 20

# Chains are regrouped by whole clock leaves; a leaf that a chain passed
# twice, more than this many cells apart, is grouped once for each pass
export SCAN_REGROUP_GAP = 48
# The next leaf group is chosen from this many ahead, and a capture leaf
# clocked up to this many ps after the launch leaf needs no hold cell
export SCAN_REGROUP_LOOKAHEAD = 6
export SCAN_REGROUP_SKEW      = 10

# TAP cells further than this from the TAP's median place, in um, join it
# before the chains are stitched
export TAP_GATHER = 30

# Scan ports at release 1.1's places, which the chains are stitched to
export SCAN_PORT_REFERENCE = $(LAYOUT_DIR)/reference/release_1.1_pins.txt
