# tre_slice release 2.0: release 1.0's settings, with hold mended where it arises
LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LAYOUT_DIR)/../flow/config.mk

# Scan steps: patched copies of release 1.0's scripts, made by layout/layout.mk
LAYOUT_SCRIPTS ?= $(abspath $(LAYOUT_DIR)/../build/v2/src/flow)
export LAYOUT_SCRIPTS
export POST_FLOORPLAN_TCL    = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PRE_CTS_TCL           = $(LAYOUT_SCRIPTS)/cts_prepare.tcl

# Clock tree
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_finish.tcl

# Routed repair margin
# The flow's extraction read hold up to 9.2 ps better than sign-off's at one
# end of release 1.1's layout, and 5.2 ps on an earlier one (runs hold_02 and
# eco_01), so the routed repair pads hold to 12 ps.
export ROUTED_HOLD_MARGIN = 12
