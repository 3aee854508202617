source flow/common.tcl
source flow/top/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set source_sdc $::env(SDC_FUNC)
set output $::env(HANDOFF_SDC)

# The timing views leave out the clock ports' driver, and this file goes
# with them, so the arrival counts from the clock pins themselves.
set ::timing_model_view 1
set ::clock_tree_built 1

# RECORDING
# Each constraint is kept as the block's SDC gave it and is written back
# with its objects by name. A command outside this list stops the script,
# so that no constraint is dropped unseen.
set carried {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
  set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
  set_max_delay set_false_path}
set refused {create_generated_clock set_clock_latency set_clock_groups set_clock_transition
  set_multicycle_path set_min_delay set_disable_timing set_input_transition set_max_transition
  set_max_fanout set_max_capacitance set_sense set_data_check set_clock_gating_check
  set_fanout_load set_port_fanout_number set_wire_load_model set_logic_zero set_logic_one}
set recorded {}
foreach command $carried {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::recorded [list COMMAND $args]
    uplevel 1 [list ::recorded_COMMAND {*}$args]
  }]
}
foreach command $refused {
  rename ::$command ::refused_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    error "the constraints use COMMAND, which the hand-off copy does not carry"
  }]
}

load_top_stage $corner
read_spef $::env(SPEF_DIR)/${design}_$corner.spef

foreach command $carried {
  rename ::$command {}
  rename ::recorded_$command ::$command
}

# OBJECTS BY NAME
# Bits of a bus that is taken whole are written as one pattern.
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc port_query {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return "\[get_ports [list [lsort -dictionary $names]]\]"
}

proc render {value} {
  set kinds [lsort -unique [lmap item $value {
    expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] ? $kind : "text"}
  }]]
  if {![llength $value] || $kinds eq "text"} {
    return [list $value]
  }
  switch $kinds {
    Port { return [port_query $value] }
    Clock { return "\[get_clocks [list [lsort [lmap clock $value { get_name $clock }]]]\]" }
    Pin { return "\[get_pins [list [lsort -dictionary [lmap pin $value { get_full_name $pin }]]]\]" }
    default { error "cannot write objects of kind $kinds" }
  }
}

# REFERENCE REGISTER
# The block's own budgets count from one register near the mean arrival,
# whose clock the timer takes late for setup and early for hold. The
# register is picked again once the parasitics are read, because sign-off
# reads its parasitics before the constraints. The plain mean is kept for
# the log.
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the constraints find no reference register for $clock"
  }
  set pin [lindex $words $at+1]
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [list [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]]
}

# PORT BUDGETS
# A budget taken at the reference register is written against the clock at
# the block's pin, so an input's delay gains the register's arrival and an
# output's loses it, the late arrival for -max and the early one for -min.
set reference_of {}
proc budget {command words} {
  set clock ""
  set reference ""
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
      set value [lindex $words $index]
      if {$word eq "-clock"} {
        set clock [expr {[regexp {_p_Clock$} $value] ? [get_name $value] : $value}]
      } else {
        set reference $value
      }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  if {$clock eq "" || $reference eq ""} {
    error "$command [join $words] is not taken from a reference register"
  }
  set side [expr {"-max" in $flags ? "late" : ("-min" in $flags ? "early" : "")}]
  if {$side eq "" || ("-max" in $flags && "-min" in $flags)} {
    error "$command [join $words] names neither -max nor -min alone"
  }
  lassign $positional delay ports
  if {![dict exists $::reference_of $clock]} {
    dict set ::reference_of $clock [list [get_full_name $reference] {*}[reference_arrival $clock] \
      [mean_clock_arrival $clock]]
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  return [concat $command -clock $clock $flags "\[expr {$delay $sign \$${clock}_${side}_arrival}\]" [render $ports]]
}

set sections {
  create_clock CLOCKS set_clock_uncertainty CLOCKS set_propagated_clock CLOCKS
  set_case_analysis MODE set_driving_cell {DRIVE AND LOAD} set_load {DRIVE AND LOAD}
  set_timing_derate {ON-CHIP VARIATION} set_input_delay {PORT BUDGETS}
  set_output_delay {PORT BUDGETS} set_max_delay EXCEPTIONS set_false_path EXCEPTIONS
}
set lines {}
set section ""
foreach entry $recorded {
  lassign $entry command words
  if {[dict get $sections $command] ne $section} {
    set section [dict get $sections $command]
    lappend lines "" "# $section"
  }
  if {$command in {set_input_delay set_output_delay}} {
    lappend lines [budget $command $words]
  } else {
    lappend lines [join [concat $command [lmap word $words { render $word }]]]
  }
}

# OUTPUT
set file [open $output w]
puts $file "# Generated by scripts/write_handoff_sdc.tcl (make handoff) at commit $::env(COMMIT)"
puts $file "# from [file tail $source_sdc], the final database and its $corner parasitics. Not to be edited."
puts $file "set_units -time ps -capacitance fF"
puts $file ""
puts $file "# CLOCK ARRIVAL"
puts $file "# Arrival of each clock at its reference register at $corner, in ps after its"
puts $file "# edge at the block's clock pin, late for setup and early for hold. The"
puts $file "# register is the block's own register nearest the mean arrival, as the"
puts $file "# block's sign-off picks it. The port budgets below count from it."
dict for {clock values} $reference_of {
  lassign $values recorded pin early late mean
  puts $file "# $clock: $pin"
  puts $file "set ${clock}_late_arrival [format %.1f $late]"
  puts $file "set ${clock}_early_arrival [format %.1f $early]"
}
puts $file [join $lines \n]
close $file

dict for {clock values} $reference_of {
  lassign $values recorded pin early late mean
  puts [format "%s %s: %s late arrival %.1f ps, early %.1f ps at %s (mean %.1f ps, late %+.1f, early %+.1f)" \
    $mode $corner $clock $late $early $pin $mean [expr {$late - $mean}] [expr {$early - $mean}]]
  if {$pin ne $recorded} {
    puts "$mode $corner: $clock reference $pin on the parasitics, $recorded before them"
  }
}
puts "wrote $output: [llength $recorded] constraints"
