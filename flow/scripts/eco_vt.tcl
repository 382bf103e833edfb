# Threshold-voltage ECO on the routed block
# A swap between the kit's L, R and SL cells with the same pin shapes keeps every wire, so the routes
# stand as they are and no net is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_pfd_eco.rpt
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Parasitics as sign-off extracts them
# The technology LEF has no cut resistances, so these are the platform's setRC.tcl values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[$block getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# Constraints after the parasitics, since the port budgets count from the registers' mean clock
# arrival. The SPEF goes into each corner, and once more after the SDC's set_load.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(PFD_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc pfd_vt_figures { title } {
  set line [format "%-28s setup %.1f ps, hold %.1f ps, setup endpoints %d, hold endpoints %d, slew pins %d" $title \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
  puts $line
  return $line
}

# Pin and metal obstruction shapes of a master. Some cells differ between thresholds there (SDFHx1 on
# M2), and a swap of those would leave the routes short of the new pins.
proc pfd_vt_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# The same cell at another threshold, or nothing when the kit has none, it is not to be used or its
# pins differ
proc pfd_vt_variant { master vt } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base current] || $current eq $vt } {
    return ""
  }
  set name ${base}_ASAP7_75t_$vt
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $name]
  if { $other eq "NULL" || [pfd_vt_shapes [[ord::get_db] findMaster $master]] ne [pfd_vt_shapes $other] } {
    return ""
  }
  return $name
}

proc pfd_vt_next { master order } {
  if { ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> current] } {
    return ""
  }
  set index [lsearch -exact [dict keys $order] $current]
  if { $index < 0 } {
    return ""
  }
  return [pfd_vt_variant $master [dict get $order $current]]
}

# Instances by their timing names, whose brackets a pattern must escape
proc pfd_vt_cell { name } {
  return [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
}

proc pfd_vt_pin { name } {
  set parts [split $name /]
  set inst [string map {[ \\[ ] \\]} [join [lrange $parts 0 end-1] /]]
  return [get_pins -quiet $inst/[lindex $parts end]]
}

proc pfd_vt_master { cell } {
  return [get_property $cell ref_name]
}

proc pfd_vt_swap { cell master } {
  set old [pfd_vt_master $cell]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return $old
}

# The worst slacks and counts that a swap must not make worse
proc pfd_vt_state {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count]]
}

proc pfd_vt_no_worse { before } {
  lassign $before setup hold slew
  lassign [pfd_vt_state] new_setup new_hold new_slew
  set floor 1e-13
  return [expr { ($new_setup >= min($setup, 0.0) - $floor) && ($new_hold >= min($hold, 0.0) - $floor)
                 && $new_slew <= $slew }]
}

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

set lines [list [pfd_vt_figures "Routed, before the ECO"]]
set swaps 0

# Paths as names, with the cells that drive each point, since a swap frees the path objects
proc pfd_vt_paths { min_max count } {
  set paths {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count $count -slack_max 0] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend cells [join [lrange [split [get_property $pin full_name] /] 0 end-1] /]
      }
    }
    lappend paths [list [get_property [get_property $path endpoint] full_name] [get_property $path slack] $cells]
  }
  return $paths
}

proc pfd_vt_slack { min_max endpoint } {
  set path [lindex [find_timing_paths -path_delay $min_max -to [pfd_vt_pin $endpoint]] 0]
  return [get_property $path slack]
}

# Hold: the data path's cells one threshold slower, from the endpoint back
for { set pass 0 } { $pass < 20 && [sta::endpoint_violation_count min] > 0 } { incr pass } {
  set moved 0
  foreach entry [pfd_vt_paths min 200] {
    lassign $entry endpoint slack cells
    if { [pfd_vt_slack min $endpoint] >= 0 } {
      continue
    }
    # The capturing flop at either threshold, since its hold time moves with it
    set capture [join [lrange [split $endpoint /] 0 end-1] /]
    set candidates {}
    foreach name [lreverse $cells] {
      lappend candidates $name {SL L L R}
    }
    lappend candidates $capture {SL L L R} $capture {R L L SL}
    foreach {name order} $candidates {
      set inst [pfd_vt_cell $name]
      if { [llength $inst] != 1 } {
        continue
      }
      set master [pfd_vt_next [pfd_vt_master $inst] $order]
      if { $master eq "" } {
        continue
      }
      set slack [pfd_vt_slack min $endpoint]
      set before [pfd_vt_state]
      set old [pfd_vt_swap $inst $master]
      if { [pfd_vt_slack min $endpoint] > $slack && [pfd_vt_no_worse $before] } {
        incr moved
        incr swaps
        break
      }
      pfd_vt_swap $inst $old
    }
  }
  if { $moved == 0 } {
    break
  }
}
lappend lines [pfd_vt_figures "After hold swaps"]

# Slew: the driver of each pin over its limit one threshold faster
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slew_drivers {}
foreach line [split $slew_report \n] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [pfd_vt_pin $name]
  if { [llength $pin] != 1 } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend slew_drivers [get_property $driver full_name]
  }
}
foreach pin_name [lsort -unique $slew_drivers] {
  set inst [pfd_vt_cell [join [lrange [split $pin_name /] 0 end-1] /]]
  if { [llength $inst] != 1 } {
    continue
  }
  set master [pfd_vt_next [pfd_vt_master $inst] [dict create R L L SL]]
  if { $master eq "" } {
    continue
  }
  set before [pfd_vt_state]
  set old [pfd_vt_swap $inst $master]
  if { [sta::max_slew_violation_count] < [lindex $before 2] && [pfd_vt_no_worse $before] } {
    incr swaps
  } else {
    pfd_vt_swap $inst $old
  }
}
lappend lines [pfd_vt_figures "After slew swaps"]

# Setup: the worst paths' cells one threshold faster, as long as hold and slew hold
for { set pass 0 } { $pass < $::env(PFD_ECO_SETUP_PASSES) && [sta::endpoint_violation_count max] > 0 } { incr pass } {
  set moved 0
  foreach entry [pfd_vt_paths max 100] {
    lassign $entry endpoint slack cells
    foreach name $cells {
      set inst [pfd_vt_cell $name]
      if { [llength $inst] != 1 } {
        continue
      }
      set master [pfd_vt_next [pfd_vt_master $inst] [dict create R L L SL]]
      if { $master eq "" } {
        continue
      }
      set slack [pfd_vt_slack max $endpoint]
      lassign [pfd_vt_state] setup hold slew
      set old [pfd_vt_swap $inst $master]
      lassign [pfd_vt_state] new_setup new_hold new_slew
      if { [pfd_vt_slack max $endpoint] > $slack && $new_setup >= $setup - 1e-13
           && $new_hold >= min($hold, 0.0) - 1e-13 && $new_slew <= $slew } {
        incr moved
        incr swaps
      } else {
        pfd_vt_swap $inst $old
      }
    }
  }
  if { $moved == 0 } {
    break
  }
}
lappend lines [pfd_vt_figures "After setup swaps"]

with_output_to_variable worst {
  report_checks -path_delay min -format full_clock_expanded -digits 1
  report_checks -path_delay max -format full_clock_expanded -digits 1
}
set file [open $report w]
puts $file [join $lines \n]
puts $file "$swaps cells swapped to another threshold\n"
puts $file $worst
close $file
puts "$swaps cells swapped to another threshold"

# The swaps as a list for eco_apply.tcl. Extraction reorders the wires of this session's database, and
# its GDS then lacked M2 pieces that the database held, so this database is not written.
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName] } {
    puts $file "$name [[$inst getMaster] getName]"
  }
}
close $file
