# Skid registers west of the first FIFO pair during global placement

# The timing-driven placer spread each skid's 606 word registers from the west edge to x = 259 um, toward
# the distributor in the gap east of FIFO pair 0, and their clock subtrees followed them across the macros.
# The word registers and the skids' clock gates are held to the rows west of, below and above the pair's
# first macro, which the ingress pins face. The region serves global placement only and is removed before
# resizing (release_skid_region.tcl), so that legalization and the hold buffers later are not fenced.
set block [ord::get_db_block]

# First FIFO macro from the west, and the lanes' top edge
set first ""
set lane_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match fakeram7_64x256* [$master getName]] } {
    if { $first eq "" || [[$inst getBBox] xMin] < [[$first getBBox] xMin] } {
      set first $inst
    }
  } elseif { [$master isBlock] && [$master getName] eq "pfd_lane" } {
    set lane_top [expr { max($lane_top, [[$inst getBBox] yMax]) }]
  }
}
if { $first eq "" } {
  utl::error FLW 940 "No FIFO macro for the skid region."
}

set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr { max($rows_top, [[$row getBBox] yMax]) }]
}
set macro [$first getBBox]
set halo [ord::microns_to_dbu 2.0]
set left [ord::microns_to_dbu 5.0]
set bottom [expr { $lane_top + [ord::microns_to_dbu 5.0] }]
set right [expr { [$macro xMax] + $halo }]

set region [odb::dbRegion_create $block skid_words]
odb::dbBox_create $region $left $bottom [expr { [$macro xMin] - $halo }] $rows_top
odb::dbBox_create $region $left [expr { [$macro yMax] + $halo }] $right $rows_top
odb::dbBox_create $region $left $bottom $right [expr { [$macro yMin] - $halo }]
set group [odb::dbGroup_create $region skid_words]

set count 0
set area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {u_skid\.(head|spare)_word} $name] || ([string match *u_skid.* $name] && [string match ICG* $master]) } {
    $group addInst $inst
    incr count
    set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  }
}
set size 0
foreach box [$region getBoundaries] {
  set size [expr { $size + double([$box getDX]) * [$box getDY] }]
}
utl::info FLW 941 [format "Skid region: %d cells, %.0f um2 in %.0f um2, east edge x = %.1f um" $count \
  [expr { $area / 1e6 }] [expr { $size / 1e6 }] [ord::dbu_to_microns $right]]
