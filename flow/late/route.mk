# Global route
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PFD_SCRIPTS)/late_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFD_SCRIPTS)/late_post_grt.tcl

do-5_1_grt: export SKIP_REPORT_METRICS = 1
