# Placement summary: cells, area, utilization, Vt mix and the worst paths at each corner

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/3_pfd_summary.rpt

set cells 0
set cell_area 0
set tap_area 0
set macro_area 0
set flops 0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* $name] } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { ![string match FILLER* $name] && ![string match DECAP* $name] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
      dict incr vt_counts $vt
    }
    if { [string match SDFH* $name] || [string match DFF* $name] } {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

set out [open $report w]
puts $out "design [$block getName]"
puts $out [format "cells %d (flops %d), cell area %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cells $flops $cell_area $tap_area $macro_area]
puts $out [format "core %.1f um2, utilization %.1f%%" $core_area $utilization]
puts $out [format "Vt by count: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr { 100.0 * [dict get $vt_counts L] / $cells }] \
  [expr { 100.0 * [dict get $vt_counts R] / $cells }] \
  [expr { 100.0 * [dict get $vt_counts SL] / $cells }]]
proc pfd_worst { scene min_max } {
  set paths [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}
foreach scene {slow fast} {
  puts $out "$scene: setup WNS [pfd_worst $scene max], hold WNS [pfd_worst $scene min]"
}
close $out

utl::teeFileAppendBegin $report
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\nRegister to register"
report_checks -scenes slow -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 \
  -fields {fanout cap slew} -digits 1
if { [info exists ::env(PFD_LOOP_PATTERN)] } {
  set loop_pins [get_pins -quiet -hierarchical $::env(PFD_LOOP_PATTERN)]
  if { [llength $loop_pins] > 0 } {
    puts "\nState loop ([llength $loop_pins] capture pins)"
    report_checks -scenes slow -path_delay max -to $loop_pins -group_path_count 1 -fields {fanout cap slew} -digits 1
  }
}
report_checks -scenes fast -path_delay min -group_path_count 1 -digits 1
utl::teeFileEnd
