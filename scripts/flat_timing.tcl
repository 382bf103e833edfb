# Flat timing of pfd_cluster with its partitions, each corner and mode in a session of its own

set root [file normalize [file join [file dirname [info script]] ..]]
set levels {pfd_lane pfd_extractor pfd_cluster}
set copies {pfd_lane {u_lane0 u_lane1 u_lane2 u_lane3} pfd_extractor {u_extractor}}
set corners {SS FF}
set modes {func shift}

# FLAT_NETLIST_<level>, FLAT_SPEF_<level>_<corner>, FLAT_WORK and FLAT_TOOL override the defaults
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Driver
if {![info exists ::env(FLAT_CORNER)]} {
  set tool [setting FLAT_TOOL sta]
  set passed 0
  set failed 0
  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      puts "=== $mode at $corner"
      catch {exec $tool -no_splash -exit [info script] 2>@1} output
      puts $output
      set results [regexp -all -inline -line {^(\d+) passed, (\d+) failed$} $output]
      if {[llength $results]} {
        lassign [lrange $results end-2 end] -> session_passed session_failed
        incr passed $session_passed
        incr failed $session_failed
      } else {
        puts "FAIL $mode at $corner: the session ended without a result"
        incr failed
      }
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set passed 0
set failed 0

proc item {good text} {
  if {$good} {
    puts "PASS $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Liberty
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set work [file join [setting FLAT_WORK [file join $root build checks flat_timing]] $corner]
file mkdir $work
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries [file join $platform asap7sc7p5t_[format $group $vt $corner]]
  }
}

# OpenSTA passes no clock edge through an ICG whose arc carries the kit's "when" condition once SE is held at 1,
# so the registers behind every gate would go untimed in shift mode. We read a copy without it, as sign-off does.
set patched {}
foreach library $libraries {
  if {[string match *SEQ_* $library]} {
    set copy [file join $work [file tail $library]]
    set in [open $library]
    set text [read $in]
    close $in
    regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    lappend patched $copy
  } else {
    lappend patched $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend patched [file join $platform $macro.lib]
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach library $patched {
  read_liberty $library
}
puts "read [llength $patched] Liberty files at $corner (LVT, RVT and SLVT cells and the three SRAMs)"

# Netlists
foreach level $levels {
  set netlist [setting FLAT_NETLIST_$level [file join $root build signoff $level layout final.v]]
  if {![file exists $netlist]} {
    item 0 "$level: no netlist at $netlist"
    finish
  }
  read_verilog $netlist
  puts "read $netlist"
}
if {[catch {link_design pfd_cluster} message]} {
  item 0 "link_design pfd_cluster: $message"
  finish
}
set instance_count [llength [get_cells -hierarchical *]]
set empty {}
dict for {level paths} $copies {
  foreach path $paths {
    if {![llength [get_cells -quiet $path/*]]} {
      lappend empty $path
    }
  }
}
item [expr {$instance_count > 0 && ![llength $empty]}] \
  "pfd_cluster linked flat, $instance_count instances[expr {[llength $empty] ? ", nothing inside [join $empty {, }]" : ""}]"

# Parasitics
# A missing SPEF fails the check. The session still times the netlist without it, so that reading and linking are tried.
proc read_parasitics {spef path} {
  set in [open $spef]
  set divider /
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $in
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}

set annotated 1
foreach level $levels {
  set spef [setting FLAT_SPEF_${level}_$corner [file join $root build signoff $level parasitics $corner.spef]]
  set paths [expr {$level eq "pfd_cluster" ? {""} : [dict get $copies $level]}]
  if {![file exists $spef]} {
    item 0 "$level: no SPEF at $spef, so $mode at $corner is timed without parasitics"
    set annotated 0
    continue
  }
  foreach path $paths {
    read_parasitics $spef $path
  }
  puts "read $spef for [expr {$path eq {} ? {the top} : [join $paths {, }]}]"
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc [file join $root constraints pfd_cluster_$mode.sdc]
source $sdc
set_propagated_clock [all_clocks]
puts "read $sdc with SIGNOFF_MODE=$mode, clocks propagated"

# Slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
set note [expr {$annotated ? "" : ", without parasitics"}]
item [expr {$setup >= 0}] [format "setup, %s at %s: worst slack %.3f ns, TNS %.3f ns%s" $mode $corner \
  [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] $note]
item [expr {$hold >= 0}] [format "hold, %s at %s: worst slack %.3f ns, TNS %.3f ns%s" $mode $corner \
  [expr {$hold * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] $note]

# Clock report
# Latency of core_clk at every register and SRAM clock pin of the cluster, for the skew and insertion check of
# check_targets.py. The helper is the one that the SDC sources for its port budgets.
if {$mode eq "func"} {
  set latencies [::clock_arrival::latencies]
  set report_file [file join $work core_clk_latency.tsv]
  set out [open $report_file w]
  puts $out "# core_clk latency in ns at $corner, parasitics [expr {$annotated ? {read} : {missing}}]"
  set count 0
  if {[dict exists $latencies core_clk]} {
    dict for {pin scenes} [dict get $latencies core_clk] {
      dict for {scene seconds} $scenes {
        puts $out "[sta::get_full_name $pin]\t[format %.4f [expr {$seconds * 1e9}]]"
        incr count
      }
    }
  }
  close $out
  puts "wrote the core_clk latency of $count clock pins to $report_file"
}
finish
