# Final figures with the SPEF read for each corner

# The stock report reads the SPEF once, for the first corner only, so the fast corner's hold comes out
# a few ps off. We read it again into every corner before taking the figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PFD_SCRIPTS)/late_report.tcl
pfd_late_report $::env(REPORTS_DIR)/6_pfd_final.rpt
