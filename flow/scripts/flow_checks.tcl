# Stop the flow on constraints, macros or supplies that sign-off would reject

set failures {}
set block [ord::get_db_block]

# Constraints
# The written SDC of the flow keeps only what matched, so the source file is read again to count its warnings.
utl::teeStringBegin
read_sdc $::env(PFD_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_log]
if { $sdc_warnings > 0 } {
  lappend failures "$sdc_warnings warnings reading $::env(PFD_SDC)"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]

# An asynchronous input bounded by set_max_delay shows as unconstrained here, though it has a path to time.
set heading ""
set counts {}
foreach line [split $setup_log "\n"] {
  if { [regexp {There (are|is) ([0-9]+) (.*)\.} $line -> verb count heading] } {
    dict set counts $heading $count
  } elseif { [string match "*unconstrained endpoints*" $heading] && [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0 } {
      dict incr counts $heading -1
    }
  }
}
dict for {what count} $counts {
  if { $count > 0 } {
    lappend failures "check_setup: $count $what"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend failures "macro $name is oriented [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  lassign [lindex $macros $i] name x1 y1 x2 y2
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    lassign [lindex $macros $j] other u1 v1 u2 v2
    if { $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2 } {
      lappend failures "macros $name and $other overlap"
    }
  }
}

# Supplies
# Cells added since the grid was built (port buffers) take their supplies from the stored rules.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_supplies > 0 } {
  lappend failures "$open_supplies supply pins on no net"
}

# The kit's M8 and M9 have no resistance, which stops the grid analysis.
foreach layer {M8 M9} resistance {8.4e-3 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}
# Cells are not on their rows before legalization, so the grid is checked by itself.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "power grid $net: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "Flow check failed: $failure"
  }
  utl::error FLW 930 "[llength $failures] flow checks failed."
}
utl::info FLW 931 "Flow checks passed: constraints, macros and supplies."
