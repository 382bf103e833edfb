# Stitch the scan flops by location onto the level's free scan ports

set block [ord::get_db_block]

proc pfd_port_index { name } {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

# A net held constant by a tie cell, directly or through buffers
proc pfd_tied { net } {
  if { $net == "NULL" } {
    return 1
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr drivers
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      continue
    }
    if { ![string match BUF* $master] || ![pfd_tied [[$inst findITerm A] getNet]] } {
      return 0
    }
  }
  return [expr { $drivers > 0 }]
}

# Remove a net that drives nothing, and the tie cells and buffers behind it
proc pfd_drop_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
      return
    }
    set input [$inst findITerm A]
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      lappend inputs [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    pfd_drop_unloaded $input
  }
}

proc pfd_port_x { bterm } {
  set box [$bterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Free ports
# A scan_in that already drives a pin and a scan_out with a real driver belong to a partition's chains.
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [string match {scan_in*} $name] } {
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      dict set free_inputs [pfd_port_index $name] $bterm
    }
  } elseif { [string match {scan_out*} $name] } {
    if { [pfd_tied $net] } {
      dict set free_outputs [pfd_port_index $name] $bterm
    }
  }
}
set chain_indices [lsort -integer [dict keys $free_inputs]]
foreach index $chain_indices {
  if { ![dict exists $free_outputs $index] } {
    utl::error FLW 911 "scan_in\[$index\] is free but scan_out\[$index\] is driven."
  }
}
set chain_count [llength $chain_indices]
if { $chain_count == 0 } {
  utl::error FLW 912 "No free scan ports."
}

# Rough placement
# When every pin was fixed in the floorplan, the flow skips this global placement, so it is run here for the positions.
# Port registers may already stand at their pins, so the test is on every flop.
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 913 "No scan flops to stitch."
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Strips
# Each chain runs north along the west half of its strip and back south along the east half, so both ends are near the south pins.
set located {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend located [list $inst $x $y]
}
set located [lsort -integer -index 1 $located]
set flop_count [llength $located]
set per_chain [expr { ($flop_count + $chain_count - 1) / $chain_count }]
if { $per_chain > 520 } {
  utl::warn FLW 914 "$flop_count flops in $chain_count chains: $per_chain a chain."
}

set ports_by_x {}
foreach index $chain_indices {
  lappend ports_by_x [list $index [pfd_port_x [dict get $free_inputs $index]]]
}
set ports_by_x [lsort -integer -index 1 $ports_by_x]

set sync_first {(^|[./])u_[^./]*sync[^./]*\.stage\\?\[0\\?\]}
set longest 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set strip [lrange $located [expr { $chain * $flop_count / $chain_count }] \
    [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $north $south] {
    lappend order [lindex $entry 0]
  }

  # A chain must not end on a synchronizer's first stage, or scan_out times a metastable flop.
  set last [expr { [llength $order] - 1 }]
  set swap $last
  while { $swap >= 0 && [regexp $sync_first [[lindex $order $swap] getName]] } {
    incr swap -1
  }
  if { $swap < 0 } {
    utl::error FLW 915 "Chain $chain holds only synchronizer flops."
  }
  if { $swap != $last } {
    set keep [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $keep
  }

  # Connect
  set index [lindex $ports_by_x $chain 0]
  set scan_in [dict get $free_inputs $index]
  set scan_out [dict get $free_outputs $index]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # Drop the tie cell behind scan_out
  set tied [$scan_out getNet]
  if { $tied != "NULL" } {
    $scan_out disconnect
    pfd_drop_unloaded $tied
  }
  $scan_out connect $previous

  if { [llength $order] > $longest } {
    set longest [llength $order]
  }
}

utl::info FLW 916 "Stitched $flop_count scan flops into $chain_count chains, longest $longest."
