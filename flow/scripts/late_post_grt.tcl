# Antenna repair after global route

# The margin keeps nets clear of the limit once detailed routing has added its own wire to them.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
log_cmd estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide

# Slack and clock figures on the global routes
source $::env(PFD_SCRIPTS)/late_report.tcl
pfd_late_report $::env(REPORTS_DIR)/5_pfd_grt.rpt
