# Output port registers placed at their pins before global placement

set block [ord::get_db_block]
set patterns $::env(PFD_PORT_REGISTER_PORTS)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu 1.0]
set search_rows 12

# The flop that drives a port, through inverters and buffers that drive nothing else
proc pfd_port_register { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    return ""
  }
  while { 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
      return ""
    }
  }
}

# Occupied spans by row
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc pfd_free { spans x1 x2 } {
  foreach span $spans {
    lassign $span a b
    if { $x1 < $b && $a < $x2 } {
      return 0
    }
  }
  return 1
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows_by_y $y $row
}

# Placement
set core [$block getCoreArea]
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set name [$bterm getName]
  set matched 0
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  set inst [pfd_port_register $bterm]
  if { $inst == "" } {
    utl::warn FLW 931 "$name has no register of its own; it is left to the placer."
    continue
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set target_x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $gap), [$core xMax] - $gap - $width) }]
  set target_y [expr { ([$box yMin] + [$box yMax]) / 2 - $row_height / 2 }]

  # Nearest free site, one site clear of every neighbour for the detailed placer's padding
  set best ""
  set best_cost 0
  set base_y [expr { [$core yMin] + (($target_y - [$core yMin]) / $row_height) * $row_height }]
  for { set step -$search_rows } { $step <= $search_rows } { incr step } {
    set y [expr { $base_y + $step * $row_height }]
    if { ![dict exists $rows_by_y $y] } {
      continue
    }
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    foreach row [dict get $rows_by_y $y] {
      set origin [lindex [$row getOrigin] 0]
      set low [expr { $origin + $site_width }]
      set high [expr { [[$row getBBox] xMax] - $site_width - $width }]
      set start [expr { min(max($target_x, $low), $high) }]
      set start [expr { $origin + (($start - $origin) / $site_width) * $site_width }]
      set found ""
      for { set offset 0 } { $found == "" && ($start - $offset >= $low || $start + $offset <= $high) } \
        { incr offset $site_width } {
        foreach x [list [expr { $start - $offset }] [expr { $start + $offset }]] {
          if { $found == "" && $x >= $low && $x <= $high \
            && [pfd_free $spans [expr { $x - $site_width }] [expr { $x + $width + $site_width }]] } {
            set found $x
          }
        }
      }
      if { $found != "" } {
        set cost [expr { abs($found - $target_x) + abs($y - $target_y) }]
        if { $best == "" || $cost < $best_cost } {
          set best [list $found $y [$row getOrient]]
          set best_cost $cost
        }
      }
    }
  }
  if { $best == "" } {
    utl::warn FLW 932 "No free site near $name; its register is left to the placer."
    continue
  }

  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst pfd_port_register 1
  dict lappend taken $y [list $x [expr { $x + $width }]]
  incr placed
}
utl::info FLW 930 "Placed $placed port registers at their pins."
