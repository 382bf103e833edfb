# The ECO stage between route and final; its settings stay apart from the clock-tree stage's inputs
include $(PFD_FLOW)/late/eco.mk

# Final report
export POST_FINAL_REPORT_TCL = $(PFD_SCRIPTS)/late_final_report.tcl
ifeq ($(DESIGN_NAME),pfd_cluster)
export PRE_FINAL_REPORT_TCL = $(PFD_SCRIPTS)/late_top_layers.tcl
endif

do-6_report: export SKIP_REPORT_METRICS = 1
