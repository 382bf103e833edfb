# Clock tree, routing and finishing settings, one file a stage so that a change redoes only that stage and later ones
include $(PFD_FLOW)/late/cts.mk
include $(PFD_FLOW)/late/route.mk
include $(PFD_FLOW)/late/final.mk
