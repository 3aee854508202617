# Setup slack at SS of one routed layout on two sets of parasitics: the
# flow's own extraction and the sign-off run's. The gap between them sets
# the margin of the ECO stage's repair.
source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
if {$::env(LEVEL) eq "top"} {
  load_top_stage SS
} else {
  load_stage SS
}

proc endpoint_slacks {count} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  return $slacks
}

set paths 2000
set results {}
foreach {name spef} [list flow $::env(FLOW_SPEF) signoff $::env(SIGNOFF_SPEF)] {
  read_spef $spef
  read_constraints $::env(SDC_FUNC)
  dict set results $name [endpoint_slacks $paths]
  puts [format "%-8s worst setup slack %.1f ps" $name [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# GAP AT COMMON ENDPOINTS
set gaps {}
dict for {pin slack} [dict get $results flow] {
  if {[dict exists $results signoff $pin]} {
    lappend gaps [expr {$slack - [dict get $results signoff $pin]}]
  }
}
if {![llength $gaps]} {
  error "no endpoint common to both reports"
}
set gaps [lsort -real $gaps]
set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
set count [llength $gaps]
set p99 [lindex $gaps [expr {int(0.99 * ($count - 1))}]]
set line [format "endpoints %d, flow minus sign-off slack: mean %.1f ps, 99th percentile %.1f ps, largest %.1f ps, smallest %.1f ps" \
  $count $mean $p99 [lindex $gaps end] [lindex $gaps 0]]
puts $line
set file [open $::env(GAP_OUT) w]
puts $file $line
close $file
