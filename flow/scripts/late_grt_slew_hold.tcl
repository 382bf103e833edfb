# Slew and input hold on the global routes, after the timing repairs

# Slew and capacitance
# No step after placement repaired slew, and on the extractor's global routes the long data wires and the
# hold buffers left beside their drivers went over the 320 ps limit at SS. The margin is kept for the
# wire that detailed routing adds.
set margin $::env(PFD_GRT_SLEW_MARGIN)
log_cmd repair_design -slew_margin $margin -cap_margin $margin

# Hold again after the slew repair
# The slew repair sizes up hold buffers that drive long wires. On the extractor it turned an HB4xp67 on a
# lane's scan path into a BUFx2 and that path lost 63 ps of hold. The bound keeps the time at the top,
# where every buffer costs an update of the global-route parasitics.
if { [catch { repair_timing_helper -hold -max_buffer_percent 10 -max_iterations 2000 } message] } {
  puts "Hold repair stopped: $message"
}

# Hold cells at the input registers
# The stock hold repair takes one cell for the whole run, the best delay per area, which is HB4xp67 in
# RVT (about 115 ps at SS for 42 ps at FF). It inserts a cell only where setup keeps more than that
# cell's delay at SS. An input path keeps 20 to 90 ps of setup at SS and misses hold at FF by 5 to
# 35 ps, so the repair skips most of them (RSZ-0064). Each input register that misses hold here gets
# the lightest cell at its D or SI pin that covers the miss and the margin within the setup it keeps.
# A second round on the new routes adds a cell where hold still fails and setup allows it. The figures
# are the hold that each cell gained at FF (median) and the setup it cost at SS (90th percentile), in ps,
# at these pins on the extractor's global routes. The cost includes the slower edge into the cell.
if { [info exists ::env(PFD_GRT_INPUT_HOLD)] } {
  set ::pfd_hold_cells {
    HB1xp67_ASAP7_75t_SL 11.1 17.9
    HB1xp67_ASAP7_75t_L 12.6 25.6
    HB2xp67_ASAP7_75t_SL 18.3 38.8
    HB2xp67_ASAP7_75t_L 20.9 47.3
    HB3xp67_ASAP7_75t_SL 26.0 54.0
    HB4xp67_ASAP7_75t_SL 31.9 69.3
  }
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(PFD_GRT_INPUT_HOLD)

  # The cell for a miss of need ps at FF with room ps at SS, or "" where none fits
  proc pfd_hold_cell { need room } {
    set chosen ""
    foreach {cell fast slow} $::pfd_hold_cells {
      if { $slow > $room } {
        break
      }
      set chosen $cell
      if { $fast >= $need } {
        break
      }
    }
    return $chosen
  }

  set inputs [lmap port [all_inputs -no_clocks] {
    if { [get_full_name $port] in {scan_en test_mode} } continue
    set port
  }]
  set input_ends [lmap pin [get_fanout -from $inputs -endpoints_only -flat] {
    if { [$pin is_top_level_port] } continue
    set pin
  }]
  set count 0

  foreach round {1 2} {
    set added 0
    foreach pin $input_ends {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $hold] || ![string is double -strict $setup] } {
        continue
      }
      set room [expr { $setup - $setup_margin }]

      set need [expr { ($round == 1 ? $hold_margin : 0) - $hold }]
      if { $need <= 0 } {
        continue
      }
      set cell [pfd_hold_cell $need $room]
      if { $cell eq "" } {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $pin] \
        -buffer_name input_hold_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
      incr added
    }
    puts "Input hold, round $round: $added cells added"

    # New cells on their rows and routed before the second round
    if { $round == 1 } {
      log_cmd global_route -start_incremental
      pfd_legalize
      log_cmd global_route -end_incremental
      log_cmd estimate_parasitics -global_routing
    }
  }
}
