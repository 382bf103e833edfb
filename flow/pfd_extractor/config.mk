# Extractor partition
export DESIGN_NAME = pfd_extractor
PFD_SRAMS = fakeram7_64x256

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PFD_SCRIPTS)/pdn_block.tcl
export PFD_SUPPLY_LAYER = M6

# Port registers
# The register behind every output port is held at its pin through global placement. The placer left the
# matcher link's registers beside the crossbar, up to 190 um from their pins (sixth route).
export PFD_PORT_REGISTER_PORTS = mat* ln*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PFD_SCRIPTS)/port_registers.tcl
export PRE_RESIZE_TCL = $(PFD_SCRIPTS)/release_port_registers.tcl
