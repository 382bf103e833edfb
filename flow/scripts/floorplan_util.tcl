# Queries used by the generated floorplan scripts

namespace eval pfd {
  # Instances of one master, in dictionary order of their names
  proc instances { master_name } {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] getName] == $master_name } {
        lappend found [list [$inst getName] $inst]
      }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
      lappend sorted [lindex $entry 1]
    }
    return $sorted
  }

  proc expect { instances count what } {
    if { [llength $instances] != $count } {
      utl::error FLW 921 "Expected $count $what, found [llength $instances]."
    }
  }

  # x and y are the lower left corner of the macro's outline in um
  proc place { inst x y orientation } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  # No cells in the north strip that the second revision cuts off
  proc remove_rows_above { y } {
    set limit [ord::microns_to_dbu $y]
    foreach row [[ord::get_db_block] getRows] {
      if { [[$row getBBox] yMax] > $limit } {
        odb::dbRow_destroy $row
      }
    }
  }

  # Unplaced ports that match the patterns, in pattern order and then by name
  proc ports { patterns } {
    set seen {}
    set ordered {}
    foreach pattern $patterns {
      set names {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
          continue
        }
        if { [string match $pattern $name] && ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend names $name
        }
      }
      lappend ordered {*}[lsort -dictionary $names]
    }
    return $ordered
  }

  # Spread ports over segments of one edge
  # Each segment is {from to layers} in um along the edge. Ports are shared
  # out in proportion to length times layer count, and alternate over the
  # segment's layers.
  proc place_band { edge segments patterns } {
    set names [ports $patterns]
    set count [llength $names]
    if { $count == 0 } {
      return
    }
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]

    set total 0.0
    foreach segment $segments {
      lassign $segment from to layers
      set total [expr { $total + ($to - $from) * [llength $layers] }]
    }

    set placed 0
    set segment_index 0
    foreach segment $segments {
      lassign $segment from to layers
      incr segment_index
      if { $segment_index == [llength $segments] } {
        set share [expr { $count - $placed }]
      } else {
        set share [expr { round($count * ($to - $from) * [llength $layers] / $total) }]
      }
      set step [expr { ($to - $from) / max($share, 1) }]
      for { set i 0 } { $i < $share } { incr i } {
        set name [lindex $names $placed]
        set layer [lindex $layers [expr { $i % [llength $layers] }]]
        set along [expr { $from + ($i + 0.5) * $step }]
        switch $edge {
          west { set location [list 0 $along] }
          east { set location [list $width $along] }
          south { set location [list $along 0] }
          north { set location [list $along $height] }
        }
        set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        if { $edge == "west" || $edge == "east" } {
          set size [list 0.4 $pin_width]
        } else {
          set size [list $pin_width 0.4]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
          -force_to_die_boundary
        incr placed
      }
    }
    utl::info FLW 922 "Placed $count pins on the $edge edge."
  }
}
