# Timing view and abstract of a placed partition, for one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PFD_VIEW_SOURCE).odb $::env(PFD_VIEW_SOURCE).sdc
estimate_parasitics -placement

# Views come without a driving cell, or every arc carries the clock port's driver into the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner $::env(PFD_VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
