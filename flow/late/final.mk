# Final report
export POST_FINAL_REPORT_TCL = $(PFD_SCRIPTS)/late_final_report.tcl
ifeq ($(DESIGN_NAME),pfd_cluster)
export PRE_FINAL_REPORT_TCL = $(PFD_SCRIPTS)/late_top_layers.tcl
endif

do-6_report: export SKIP_REPORT_METRICS = 1
