# RISK PATHS
# A class whose ends match nothing is reported as missing, never as met.
proc risk_objects {kind pattern} {
  switch $kind {
    port {
      return [get_ports -quiet $pattern]
    }
    reg {
      set pins {}
      foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
          lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
        }
      }
      return $pins
    }
    pin {
      return [get_pins -quiet $pattern]
    }
    master {
      return [get_cells -quiet -filter "ref_name == $pattern" *]
    }
    default {
      error "unknown end kind $kind"
    }
  }
}

proc report_risk_paths {classes file} {
  set summary {}
  set detail [open $file w]
  foreach class $classes {
    set name [dict get $class name]
    set from_objects [risk_objects {*}[dict get $class from]]
    set to [dict get $class to]
    set to_objects [risk_objects {*}$to]
    if {[lindex $to 0] eq "reg"} {
      set to_objects [get_pins -quiet -of_objects [get_cells -of_objects $to_objects] -filter "direction == input && !is_clock"]
    }
    set arguments [list -from $from_objects -to $to_objects]
    set found [expr {[llength $from_objects] && [llength $to_objects]}]
    if {[dict exists $class through]} {
      set through_objects [get_pins -quiet [dict get $class through]]
      lappend arguments -through $through_objects
      set found [expr {$found && [llength $through_objects]}]
    }
    if {!$found} {
      lappend summary [format "%-16s %10s" $name missing]
      continue
    }
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend summary [format "%-16s %10s" $name "no path"]
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    lappend summary [format "%-16s %10.1f" $name $slack]
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay max -fields {fanout cap slew} -digits 1
    }
    puts $detail "=== $name\n$text"
  }
  close $detail
  set table "risk path         slack (ps)\n[join $summary \n]"
  puts $table
  return $table
}
