# Supply stubs at partition pins, before detailed routing
# The top's M6 straps end in 3 um stubs between the extractor's east edge and the core edge, and the
# stubs on every other strap lie level with one of the extractor's M6 output pins, so no access to the
# pin clears them. Routed with them, the top stalled at 28 violations on those pins after 15 rounds.
# We remove each short supply shape that lies level with a hardened block's pin on the same layer and
# within reach of the block's edge, with the vias on it. The stubs in between still join that edge's M5
# strap to M7, which check_power_grid confirms.

if { [info exists ::env(PFD_STUB_CLEARANCE)] } {
  set block [ord::get_db_block]
  set stub_limit [ord::microns_to_dbu 5.0]
  set reach [ord::microns_to_dbu 0.2]
  set gap [ord::microns_to_dbu $::env(PFD_STUB_CLEARANCE)]
  set supplies [list [$block findNet VDD] [$block findNet VSS]]

  # Short supply shapes
  set candidates {}
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && max([$box getDX], [$box getDY]) <= $stub_limit } {
          lappend candidates [list $box $net [[$box getTechLayer] getName]]
        }
      }
    }
  }

  # Those level with a block pin beside them
  set stubs [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set outline [$inst getBBox]
    set near {}
    foreach candidate $candidates {
      set box [lindex $candidate 0]
      if { [$box xMin] <= [$outline xMax] + $reach && [$box xMax] >= [$outline xMin] - $reach &&
           [$box yMin] <= [$outline yMax] + $reach && [$box yMax] >= [$outline yMin] - $reach } {
        lappend near $candidate
      }
    }
    if { [llength $near] == 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set mpins [[$iterm getMTerm] getMPins]
      if { [llength $mpins] == 0 } {
        continue
      }
      set pin_layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
      set pin [$iterm getBBox]
      foreach candidate $near {
        lassign $candidate box net layer
        if { $layer ne [$pin_layer getName] } {
          continue
        }
        set dx [expr { max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]) }]
        set dy [expr { max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]) }]
        if { ($dx <= $reach && $dy < $gap) || ($dy <= $reach && $dx < $gap) } {
          dict set stubs $box [list $net $layer [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }

  # Stubs and the vias on them
  set vias 0
  foreach net $supplies {
    set own [dict filter $stubs script {box owner} { expr { [lindex $owner 0] eq $net } }]
    if { [dict size $own] == 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        dict for {stub owner} $own {
          if { [lindex $owner 1] in $layers && [$box xMax] > [$stub xMin] && [$box xMin] < [$stub xMax] &&
               [$box yMax] > [$stub yMin] && [$box yMin] < [$stub yMax] } {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  dict for {stub owner} $stubs {
    lassign $owner net layer pin
    puts [format "Stub of %s on %s at (%.3f %.3f) - (%.3f %.3f) removed beside %s" [$net getName] $layer \
      [ord::dbu_to_microns [$stub xMin]] [ord::dbu_to_microns [$stub yMin]] \
      [ord::dbu_to_microns [$stub xMax]] [ord::dbu_to_microns [$stub yMax]] $pin]
    odb::dbSBox_destroy $stub
  }
  puts "Stubs removed: [dict size $stubs], with $vias vias"

  foreach net $supplies {
    check_power_grid -net [$net getName]
  }
}
