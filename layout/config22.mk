# tre_slice release 2.2: release 2.1's settings on the RTL of its mends
LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_SCRIPTS ?= $(abspath $(LAYOUT_DIR)/../build/v22/src/flow)
include $(LAYOUT_DIR)/config21.mk
