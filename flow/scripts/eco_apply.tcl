# Threshold swaps of eco_vt.tcl onto the routed block, in a session without extraction

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while { [gets $file line] >= 0 } {
  # Names keep their escaped brackets, so the line is cut at its last space rather than read as a list
  set cut [string last " " $line]
  set name [string range $line 0 [expr { $cut - 1 }]]
  set master [string range $line [expr { $cut + 1 }] end]
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if { $inst eq "NULL" || $new eq "NULL" } {
    utl::error FLW 925 "No instance $name or master $master for the ECO."
  }
  $inst swapMaster $new
  incr count
}
close $file
utl::info FLW 926 "$count cells swapped to another threshold."
write_db $::env(RESULTS_DIR)/5_route.odb
