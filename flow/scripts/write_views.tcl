# Timing view and abstract of a partition, for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(PFD_VIEW_SOURCE)
load_design $source.odb $source.sdc

# A placed block has ideal clocks. From the clock tree on, the views carry the tree's latency.
if {$source eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
    read_spef $::env(RESULTS_DIR)/$source.spef
  } else {
    estimate_parasitics -placement
  }
}

# Views come without a driving cell, or every arc carries the clock port's driver into the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner $::env(PFD_VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
