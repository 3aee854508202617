# STAGE REPORT
# Worst setup and hold over the loaded corners, utilization as sign-off
# counts it (cells, taps and macros over the core), and the worst paths.
proc stage_report {stage} {
  set out $::env(STAGE_OUT)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }

  set lines [list "stage $stage" "threads [thread_count]"]
  lappend lines [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  lappend lines [format "instances %d" $cells]
  lappend lines [format "area_um2 %.1f" $area]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
  set file [open $out/summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1
    report_clock_skew -setup
    report_clock_skew -hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set file [open $out/timing.rpt w]
  puts $file $text
  close $file
}
