# State loop's registers in one band between the candidate pick and the hop during global placement

# The placer put the loop's state flops in the south third beside the stack read registers, and the
# worst paths ran from there up to the candidate pick and back (record Loop mends at placement). The
# band is a fence, so no other cell enters it, and it is removed before resizing (release_loop_region.tcl).
set block [ord::get_db_block]
set band_bottom [ord::microns_to_dbu $::env(PFD_LOOP_BAND_BOTTOM)]
set band_top [ord::microns_to_dbu $::env(PFD_LOOP_BAND_TOP)]
set left [ord::microns_to_dbu 30.0]
set right [ord::microns_to_dbu 100.0]

set region [odb::dbRegion_create $block loop_state]
odb::dbBox_create $region $left $band_bottom $right $band_top
set group [odb::dbGroup_create $region loop_state]

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  if { [string match u_loop.* $name] || [string match loop_* $name] || [string match use_saved* $name] } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 951 "Loop region: $count flops in y $::env(PFD_LOOP_BAND_BOTTOM) to $::env(PFD_LOOP_BAND_TOP) um."
