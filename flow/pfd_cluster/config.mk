# Top level, with the lanes and the extractor as hardened blocks
export DESIGN_NAME = pfd_cluster
# The lane's SRAMs are loaded too, because the front end checks every wrapper under rtl/.
PFD_SRAMS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
PFD_BLOCKS = pfd_lane pfd_extractor
# The floorplan and placement stages take the views of the partitions' placed databases
# (PFD_BLOCK_VIEW_STAGE=place, from the Makefile), the later stages those of their routed ones.
PFD_BLOCK_VIEW_STAGE ?= final
PFD_BLOCK_VIEWS = $(foreach block,$(PFD_BLOCKS),$(WORK_HOME)/results/asap7/$(block)/base/$(if $(filter place,$(PFD_BLOCK_VIEW_STAGE)),placeviews/)$(block))
# The netlist is written before the partitions are placed, so their views count only once they exist.
PFD_BLOCK_LEFS = $(wildcard $(addsuffix .lef,$(PFD_BLOCK_VIEWS)))
PFD_BLOCK_SLOW_LIBS = $(wildcard $(addsuffix _slow.lib,$(PFD_BLOCK_VIEWS)))
PFD_BLOCK_FAST_LIBS = $(wildcard $(addsuffix _fast.lib,$(PFD_BLOCK_VIEWS)))
PFD_BLOCK_TYP_LIBS = $(wildcard $(addsuffix _typ.lib,$(PFD_BLOCK_VIEWS)))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SYNTH_BLACKBOXES = $(PFD_BLOCKS)
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PFD_SCRIPTS)/pdn_top.tcl

# The partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(foreach block,$(PFD_BLOCKS),$(WORK_HOME)/results/asap7/$(block)/base/6_final.gds)

# Clock tree
# The partitions' clock pins are fed apart from the top's own tree, which is then delayed to meet their
# registers (top_clock.tcl).
export PFD_TOP_CLOCK_TCL = $(PFD_SCRIPTS)/top_clock.tcl
export PFD_BLOCK_SLOW_LIBS
