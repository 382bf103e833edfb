# Lane partition, placed four times at the top
export DESIGN_NAME = pfd_lane
PFD_SRAMS = fakeram_256x128 fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MAX_ROUTING_LAYER = M5
export PDN_TCL = $(PFD_SCRIPTS)/pdn_block.tcl
export PFD_SUPPLY_LAYER = M5

# Capture pins of the state loop, for the placement report
export PFD_LOOP_PATTERN = u_loop.*/D
