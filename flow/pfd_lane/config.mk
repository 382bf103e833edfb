# Lane partition, placed four times at the top
export DESIGN_NAME = pfd_lane
PFD_SRAMS = fakeram_256x128 fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MAX_ROUTING_LAYER = M5
export PDN_TCL = $(PFD_SCRIPTS)/pdn_block.tcl
export PFD_SUPPLY_LAYER = M5

# Capture pins of the state loop, for the placement report
export PFD_LOOP_PATTERN = u_loop.*/D

# The loop's state flops are held in one band between the candidate pick and the hop through global placement.
export PRE_GLOBAL_PLACE_TCL = $(PFD_SCRIPTS)/loop_region.tcl
export PRE_RESIZE_TCL = $(PFD_SCRIPTS)/release_loop_region.tcl
export PFD_LOOP_BAND_BOTTOM = 88
export PFD_LOOP_BAND_TOP = 96
