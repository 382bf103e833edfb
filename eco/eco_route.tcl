# Outside the flow. Runs as the route stage's POST_DETAIL_ROUTE_TCL at 8b3c748 (records Post-route ECO and Tenth route)
# Timing and slew repair on the routed block, with its changed nets routed again

# Parasitics into every corner
# Read once without -corner, the SPEF left the fast corner's hold 2 ps and the worst slew 23 ps off.
proc pfd_eco_read_spef { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc pfd_eco_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  pfd_eco_read_spef $spef
}

proc pfd_eco_figures { title } {
  puts "$title"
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

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_pfd_eco.rpt
set spef_stem $::env(RESULTS_DIR)/5_2_eco

# Cut resistances
# The technology LEF has none, so OpenRCX would leave every via at 0 ohm. These are the platform's
# setRC.tcl values, as sign-off applies them before its own extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[$block getTech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
pfd_eco_parasitics ${spef_stem}_before.spef

# Constraints against the routed tree
# The port delays count from the registers' mean clock arrival, which needs the parasitics in place. The
# SPEF is read once more afterwards, since a set_load after it is timed wrongly until it is read again.
set ::clock_tree_built 1
source $::env(PFD_SDC)
set_propagated_clock [all_clocks]
pfd_eco_read_spef ${spef_stem}_before.spef

utl::teeFileBegin $report
pfd_eco_figures "Routed, before the ECO"
utl::teeFileEnd

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [pfd_eco_cell $inst]
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(PFD_ECO_CELL_PAD) -right $::env(PFD_ECO_CELL_PAD)

# Global routes, for the incremental route of the nets the ECO changes
# They come from the guides kept in the database. Those no longer reach every pin of some nets once
# detailed routing has placed its own access points, and global_route itself skips every net that has
# wires, so no move may build a buffer tree from them (RSZ-0074 on net13778).
if { ![grt::have_routes] } {
  error "The routed block has no global route guides for the ECO."
}

# Slew and capacitance
# The resizer takes the buffer trees of this step from Steiner trees at placement, and keeps the
# extracted parasitics of every net it leaves alone, since the timing update has reduced them already.
est::set_parasitics_src placement
log_cmd repair_design -slew_margin $::env(PFD_ECO_SLEW_MARGIN) -cap_margin $::env(PFD_ECO_SLEW_MARGIN) -verbose
utl::teeFileAppendBegin $report
pfd_eco_figures "After the slew repair"
utl::teeFileEnd

# Setup by sizing, Vt and pin swaps
# On a routed block repair_timing estimates from the global routes, which it has only for the nets it
# changes, so it may not buffer. scan_en and test_mode are held at 0, as in the functional mode, since
# the shift mode runs at 100 MHz.
set straps [get_ports {scan_en test_mode}]
set_case_analysis 0 $straps
log_cmd repair_timing -setup -setup_margin $::env(PFD_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_iterations 400 -verbose
unset_case_analysis $straps
utl::teeFileAppendBegin $report
pfd_eco_figures "After the setup repair"
utl::teeFileEnd

# Hold with both straps free, so that the shift paths are mended too
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if { [catch { log_cmd repair_timing -hold -hold_margin $::env(PFD_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose } message] } {
  puts "Hold repair stopped: $message"
}
utl::teeFileAppendBegin $report
pfd_eco_figures "After the hold repair"
utl::teeFileEnd

# Moved cells on their rows, and their nets routed again globally
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
check_placement -verbose

# Wires of every net whose pins changed
# A Vt swap keeps the cell's footprint and pins, so its nets keep their wires. Every other change
# (size, place, pin swap, new buffer) takes the wires off the nets on the cell, and detailed routing
# then routes the nets without wires and keeps the others.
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
utl::teeFileAppendBegin $report
puts "Cells changed in place, size or connections: $cells"
puts "Nets to route again: [dict size $changed], of which $wires had wires"
utl::teeFileEnd

# Detailed route of those nets
# Its first round still visits the whole block. On the lane it held 16.6 GB at four threads a tenth of
# the way through that round, more than the first route did at that point, so it runs inside the route
# stage's session and its lock rather than in a session of its own.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
log_cmd detailed_route {*}$route_args
if { [repair_antennas] } {
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Figures on the new routes
pfd_eco_parasitics ${spef_stem}_after.spef
utl::teeFileAppendBegin $report
pfd_eco_figures "Routed again, after the ECO"
puts "Design routed: [design_is_routed -verbose]"
utl::teeFileEnd
