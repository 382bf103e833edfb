# Slack and clock figures for the clock tree and final reports

# The registers' arrival spread uses the measure of the port budgets, which leaves out macros and clock gates.
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc pfd_late_report { report } {
  utl::teeFileBegin $report
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set line "$corner:"
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      append line [format " %s WNS %.1f ps TNS %.1f ps," $check $worst $total]
    }
    puts [string trimright $line ,]
  }

  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $::env(CORNERS) {
      set times [lmap pin [dict keys $pins] { sta::time_sta_ui [dict get $pins $pin $corner] }]
      puts [format "%s at %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
  }

  foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1
  utl::teeFileEnd
}
