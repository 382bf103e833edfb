# Extractor partition
export DESIGN_NAME = pfd_extractor
PFD_SRAMS = fakeram7_64x256

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PFD_SCRIPTS)/pdn_block.tcl
export PFD_SUPPLY_LAYER = M6
