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
# The placement views go to a folder of their own (PFD_VIEW_DIR), for the top's floorplan and placement.
set dir $::env(RESULTS_DIR)
if {[info exists ::env(PFD_VIEW_DIR)]} { set dir $::env(PFD_VIEW_DIR) }
write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $dir/$name.lef
