# Outside the flow. Runs as the extractor's eco stage at f90f444 on the fourteenth route's database (record Extractor ECO)
# Extractor ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Parasitics and constraints as sign-off reads them
# The technology LEF has no cut resistances, so these are the platform's setRC.tcl values, which
# sign-off applies before its own extraction. The SDC is read after the SPEF, because the port
# budgets count from the registers' mean arrival on the routed tree, and the SPEF once more after
# it, since a set_load after a SPEF is timed wrongly until it is read again.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[$block getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc pfd_eco_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

pfd_eco_parasitics $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PFD_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Figures
proc pfd_eco_figures { title } {
  puts $title
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set line "  $corner:"
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      append line [format " %s WNS %.1f ps TNS %.1f ps," $check $worst $total]
    }
    puts [string trimright $line ,]
  }
  puts "  failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  puts "  slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# Clock arrival of every register's clock pin against the mean, {iterm {ps a corner}}
proc pfd_eco_offsets {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    dict set offsets [sta::sta_to_db_pin $pin] [lmap corner $::env(CORNERS) {
      sta::time_sta_ui [expr { [dict get $corners $corner] - [dict get $means $corner] }]
    }]
  }
  return $offsets
}

proc pfd_eco_clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return ""
}

# The net at the top of a net's buffer tree, where a clock gate or a port drives it
proc pfd_eco_tree_root { net } {
  while { [set driver [$net getFirstOutput]] != "NULL"
          && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set net [[pfd_eco_clock_input [$driver getInst]] getNet]
  }
  return $net
}

proc pfd_eco_distance { iterm x y } {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [ord::dbu_to_microns [expr { abs($pin_x - $x) + abs($pin_y - $y) }]]
}

# A cell's master, place and connections
proc pfd_eco_cell { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

utl::teeFileBegin $report
pfd_eco_figures "Routed, before the ECO"
utl::teeFileEnd

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [pfd_eco_cell $inst]
}

# The repairs below estimate the nets they change from Steiner trees and keep the extracted
# parasitics of every other net.
source $::env(PFD_SCRIPTS)/late_pre_grt.tcl
log_cmd global_route -start_incremental
est::set_parasitics_src placement
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set ecos {}

# Port registers onto a leaf near the mean
# A port register more than 50 ps after the mean loses that much of its port budget, and hold at
# the fast corner. Each is moved onto the nearest leaf net below the same clock gate or port whose registers
# lie within 20 ps of the mean at every corner.
set offsets [pfd_eco_offsets]
set leaf_offsets [dict create]
dict for {iterm offset} $offsets {
  dict lappend leaf_offsets [$iterm getNet] [tcl::mathfunc::max {*}[lmap value $offset { expr { abs($value) } }]]
}
set inputs [lmap port [all_inputs -no_clocks] {
  if { [get_full_name $port] in {scan_en test_mode} } continue
  set port
}]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if { ![$pin is_top_level_port] } {
    set iterm [pfd_eco_clock_input [sta::sta_to_db_inst [$pin instance]]]
    if { $iterm ne "" } {
      lappend port_registers $iterm
    }
  }
}
foreach iterm [lsort -unique $port_registers] {
  if { ![dict exists $offsets $iterm] || [tcl::mathfunc::max {*}[dict get $offsets $iterm]] <= 50 } {
    continue
  }
  set root [pfd_eco_tree_root [$iterm getNet]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {net values} $leaf_offsets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || $net eq [$iterm getNet] || [tcl::mathfunc::max {*}$values] > 20
         || [pfd_eco_tree_root $net] ne $root } {
      continue
    }
    set distance [pfd_eco_distance $driver $x $y]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    puts "[[$iterm getInst] getName]: no leaf near the mean found"
    continue
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  lappend ecos [format "%s %s: clock from %s to %s, %.1f um from its driver (%s ps after the mean)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] [$best getName] $best_distance \
    [join [lmap value [dict get $offsets $iterm] { format %.1f $value }] /]]
}

# Leaf buffers onto their registers
# The tree builder leaves some branch buffers of the gated trees at their H-tree points, and the far
# registers of lane 0's cut stage, 60 um from theirs, saw 80 ps of clock slew at TT against the 60 ps
# allowed. Clock slew here is mostly wire, so it is within 3 ps at every corner. Each buffer that
# drives a register clock pin with more than 57 ps of slew is moved onto its registers' centroid,
# with its dummy loads.
sta::worst_slack_cmd max
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if { [sta::time_sta_ui [$vertex slew rise max]] > 57 } {
    lappend slow_nets [[sta::sta_to_db_pin $pin] getNet]
  }
}
foreach net [lsort -unique $slow_nets] {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    puts "[$net getName]: driven by [$inst getName], not a buffer, left alone"
    continue
  }
  set registers {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set load [$iterm getInst]
    set output [$load getFirstOutput]
    if { [dict exists $offsets $iterm] } {
      lappend registers $iterm
    } elseif { $output == "NULL" || [$output getNet] == "NULL" } {
      lappend dummies $load
    }
  }
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x / [llength $registers] }]
    set y [expr { $y + $pin_y / [llength $registers] }]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest [tcl::mathfunc::max {*}[lmap iterm $registers { pfd_eco_distance $iterm $driver_x $driver_y }]]
  set centroid [pfd_eco_distance $driver $x $y]
  foreach cell [concat [list $inst] $dummies] {
    set master [$cell getMaster]
    $cell setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  }
  lappend ecos [format "%s: moved %.1f um onto its %d registers (farthest %.1f um), %d dummy loads with it" \
    [$inst getName] $centroid [llength $registers] $farthest [llength $dummies]]
}

utl::teeFileAppendBegin $report
puts "Clock changes:"
foreach line $ecos {
  puts "  $line"
}
utl::teeFileEnd

# Timing after the clock changes
# The changed clock nets keep their extracted parasitics until they are routed again, so a moved
# register is timed at its new leaf's arrival.
utl::teeFileAppendBegin $report
pfd_eco_figures "After the clock changes"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
utl::teeFileEnd

# Slew and capacitance
log_cmd repair_design -slew_margin $::env(PFD_ECO_SLEW_MARGIN) -cap_margin $::env(PFD_ECO_SLEW_MARGIN) -verbose
utl::teeFileAppendBegin $report
pfd_eco_figures "After the slew repair"
utl::teeFileEnd

# Setup on paths that carry hold cells
# A hold cell that setup cannot afford is swapped for the slowest lighter cell that restores setup
# and keeps hold. The scan input into lane 0's beat_low[1] went through an HB4xp67 in RVT, 185 ps at SS.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set lighter {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set setup_margin $::env(PFD_ECO_SETUP_MARGIN)
set hold_margin $::env(PFD_ECO_HOLD_MARGIN)
set swaps 0
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"
         && [string match HB* [get_property [$pin instance] ref_name]] } {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  lappend candidates [get_full_name [$path_end pin]] $cells
}
foreach {end_name cells} $candidates {
  set end [get_pins $end_name]
  foreach cell $cells {
    set original [get_property [get_cells $cell] ref_name]
    set start [lsearch $lighter $original]
    foreach master [lrange $lighter [expr { $start + 1 }] end] {
      replace_cell $cell $master
      if { [get_property $end slack_max] >= $setup_margin } {
        break
      }
    }
    if { [get_property $end slack_min] < $hold_margin || [get_property $end slack_max] < 0 } {
      puts "$cell: no lighter cell keeps hold and setup at $end_name, left as $original"
      replace_cell $cell $original
      continue
    }
    incr swaps
    puts "$cell: $original to [get_property [get_cells $cell] ref_name] on $end_name"
    break
  }
}
utl::teeFileAppendBegin $report
puts "Hold cells swapped for setup: $swaps"
pfd_eco_figures "After the setup swaps"
utl::teeFileEnd

# Hold cells at the endpoints that still miss hold
# Each gets the lightest cell at its pin that covers the miss and the margin within the setup it keeps,
# from the figures that the repair on the global routes measured at the input registers (ps gained at
# FF, ps cost at SS).
set hold_cells {
  HB1xp67_ASAP7_75t_SL 11.1 17.9
  HB1xp67_ASAP7_75t_L 12.6 25.6
  HB2xp67_ASAP7_75t_SL 18.3 38.8
  HB2xp67_ASAP7_75t_L 20.9 47.3
  HB3xp67_ASAP7_75t_SL 26.0 54.0
  HB4xp67_ASAP7_75t_SL 31.9 69.3
}
set count 0
set ends [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  if { [[$path_end pin] is_top_level_port] } continue
  get_full_name [$path_end pin]
}]
foreach end_name $ends {
  set pin [get_pins $end_name]
  set need [expr { $hold_margin - [get_property $pin slack_min] }]
  set room [expr { [get_property $pin slack_max] - $setup_margin }]
  set chosen ""
  foreach {cell fast slow} $hold_cells {
    if { $slow > $room } {
      break
    }
    set chosen $cell
    if { $fast >= $need } {
      break
    }
  }
  if { $chosen eq "" } {
    puts "[get_full_name $pin]: hold [format %.1f [get_property $pin slack_min]] ps, no hold cell fits its setup"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$chosen] 0] -load_pins [list $pin] \
    -buffer_name eco_hold_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "%s: %s for %.1f ps of hold" [get_full_name $pin] $chosen $need]
  incr count
}
utl::teeFileAppendBegin $report
puts "Hold cells added: $count"
pfd_eco_figures "After the hold cells"
utl::teeFileEnd

# Changed cells on their rows
# Every unchanged cell is held in place, so only new, resized and moved cells are legalized.
set changed_cells {}
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [pfd_eco_cell $inst] eq [dict get $before $name] } {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed_cells $inst
  }
}
set_placement_padding -global -left $::env(PFD_ECO_CELL_PAD) -right $::env(PFD_ECO_CELL_PAD)
if { [catch { log_cmd detailed_placement } message] } {
  puts "Legalization failed with padding, retried without: $message"
  set_placement_padding -global -left 0 -right 0
  log_cmd detailed_placement
}
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# Nets to route again
# A Vt swap keeps the footprint and pins, so its nets keep their wires. Every other change takes the
# wires off the nets on the cell, before and after.
set changed [dict create]
set cells 0
foreach inst [$block getInsts] {
  lassign [pfd_eco_cell $inst] master location orient nets
  set old_nets {}
  if { [dict exists $before [$inst getName]] } {
    lassign [dict get $before [$inst getName]] old_master old_location old_orient old_nets
    set footprint [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
    set old_footprint [regsub {_ASAP7_75t_(L|R|SL)$} $old_master ""]
    if { $footprint eq $old_footprint && $location eq $old_location && $orient eq $old_orient
         && $nets eq $old_nets } {
      continue
    }
  }
  incr cells
  foreach {pin net} [concat $nets $old_nets] {
    dict set changed $net 1
  }
}
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Guides of the unchanged nets
# The detailed router assigns tracks to every net that has a guide, wires or not, and a reroute with
# the guides of the whole block routed every net again over its own wires (lane, tenth route). Only
# the changed nets keep theirs.
foreach net [$block getNets] {
  if { ![dict exists $changed [$net getName]] } {
    $net clearGuides
  }
}
utl::teeFileAppendBegin $report
puts "Cells changed in place, size or connections: $cells"
puts "Nets to route again: [dict size $changed], of which $wires had wires"
utl::teeFileEnd

# The detailed route runs in a session of its own (eco_detail_route.tcl). In this one, with the
# timing and the extraction loaded, pin access alone went past 12 GB.
write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
