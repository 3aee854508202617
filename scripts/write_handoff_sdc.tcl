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

# PORT BUDGETS
# A budget taken at a reference register is written against the clock at
# the block's pin, so an input's delay gains the mean arrival and an
# output's loses it.
set arrival_of {}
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
    error "$command [join $words] is not taken from a clock's mean arrival"
  }
  lassign $positional delay ports
  if {![dict exists $::arrival_of $clock]} {
    dict set ::arrival_of $clock [format %.1f [mean_clock_arrival $clock]]
    dict set ::reference_of $clock [get_full_name $reference]
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  return [concat $command -clock $clock $flags "\[expr {$delay $sign \$${clock}_arrival}\]" [render $ports]]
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
puts $file "# Mean arrival of each clock at the block's own registers at $corner, in ps after"
puts $file "# its edge at the block's clock pin. The tiles' registers are not counted."
puts $file "# The port budgets below count from this arrival."
dict for {clock arrival} $arrival_of {
  puts $file "set ${clock}_arrival $arrival"
}
puts $file [join $lines \n]
close $file

dict for {clock arrival} $arrival_of {
  puts "$mode $corner: $clock arrival $arrival ps (the block's own constraints take [dict get $reference_of $clock])"
}
puts "wrote $output: [llength $recorded] constraints"
