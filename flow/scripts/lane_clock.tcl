# Lane's input buffer ahead of the mean, after the tree

# The in_* ports reach the input buffer's eight entries through one port buffer each, in about 24 ps
# at FF. Their hold check runs from the reference register's early clock to the entry's late one,
# which at FF lie about 33 ps apart for the same mean arrival, because the reference pin of the port
# budgets gets no reconvergence credit. With 8 ps of uncertainty and 3 ps of library hold, the entries
# must be clocked 20 to 35 ps ahead of the reference, while the builder puts them 6 ps ahead of the
# mean. Hold repair cannot close that gap, because its hold buffer gives 34 ps at FF but takes 155 ps
# at SS, where these paths keep less than 90 ps of setup. We take two stages out of the entries'
# clock paths instead: the delay buffers in front of their gates, and the root buffer below each gate.

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc pfd_clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return ""
}

proc pfd_loads { net } {
  lmap iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set iterm
  }
}

# Clock gates of the input buffer
set gates [lmap inst [$block getInsts] {
  if { ![string match g_buffer*.u_gate.u_icg [$inst getName]] } continue
  set inst
}]
if { [llength $gates] == 0 } {
  utl::error FLW 3 "No clock gates of the input buffer (g_buffer) after the clock tree."
}

# Entries' registers and their offset from the mean
proc pfd_entry_offsets { gates } {
  lassign [::clock_arrival::measure core_clk] name pins means
  set by_iterm [dict create]
  dict for {pin corners} $pins {
    dict set by_iterm [sta::sta_to_db_pin $pin] $corners
  }
  set entries {}
  foreach gate $gates {
    foreach net [pfd_buffer_tree [[$gate findITerm GCLK] getNet]] {
      foreach iterm [pfd_loads $net] {
        if { [dict exists $by_iterm $iterm] } {
          lappend entries $iterm
        }
      }
    }
  }
  set offsets [lmap corner $::env(CORNERS) {
    set sum 0.0
    foreach iterm $entries {
      set sum [expr { $sum + [dict get $by_iterm $iterm $corner] - [dict get $means $corner] }]
    }
    sta::time_sta_ui [expr { $sum / [llength $entries] }]
  }]
  return [list [llength $entries] $offsets]
}
lassign [pfd_entry_offsets $gates] count offsets
puts [format "Input buffer: %d registers behind %d gates, %+.1f and %+.1f ps off the mean" \
  $count [llength $gates] {*}$offsets]

# Delay chains in front of the gates
# The gates hang from leaf buffers of their own, on one net or a few. Above each such net the chain
# runs up for as long as each buffer drives nothing but the next.
set leaves [lsort -unique [lmap gate $gates { [[[$gate findITerm CLK] getNet] getFirstOutput] getInst }]]
set nets [lsort -unique [lmap leaf $leaves { [[pfd_clock_input $leaf] getNet] getName }]]
if { [llength $nets] == 0 || [llength $nets] > [llength $gates] } {
  utl::error FLW 4 "The input buffer's leaf buffers hang from [llength $nets] nets."
}
set chain {}
foreach name $nets {
  set below [$block findNet $name]
  set feed $below
  set own_leaves [llength [lmap leaf $leaves {
    if { [[pfd_clock_input $leaf] getNet] ne $below } continue
    set leaf
  }]]
  set own [expr { [llength [pfd_loads $feed]] == $own_leaves }]
  set net_chain {}
  while { $own && [set driver [$feed getFirstOutput]] != "NULL" &&
          [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    lappend net_chain [$driver getInst]
    set feed [[pfd_clock_input [$driver getInst]] getNet]
    set own [expr { [llength [pfd_loads $feed]] == 1 }]
  }
  if { [llength $net_chain] > 0 } {
    foreach iterm [pfd_loads $below] {
      $iterm disconnect
      $iterm connect $feed
    }
    foreach inst $net_chain {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  lappend chain {*}$net_chain
}

# Gates straight onto their branches
# Each gate drives one root buffer, which drives the two branch buffers of its entry. The gate is
# sized to x4 and drives the branches itself.
set removed 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [pfd_loads $output]
  set root [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]] } {
    continue
  }
  set branch [[$root getFirstOutput] getNet]
  foreach iterm [pfd_loads $branch] {
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $branch
  regsub {^ICGx1_} [[$gate getMaster] getName] ICGx4_ name
  $gate swapMaster [[ord::get_db] findMaster $name]
  incr removed
}
log_cmd estimate_parasitics -placement
lassign [pfd_entry_offsets $gates] count offsets
puts [format "%d delay buffers and %d root buffers removed, entries %+.1f and %+.1f ps off the mean" \
  [llength $chain] $removed {*}$offsets]
