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
proc pin_arrival {clock pin} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the constraints find no reference register for $clock"
  }
  set pin [lindex $words $at+1]
  return [list [get_full_name $pin] $pin {*}[pin_arrival $clock $pin]]
}

# PORT BUDGETS
# A budget taken at the reference register is written against the clock at
# the block's pin, so an input's delay gains the register's arrival and an
# output's loses it, the late arrival for -max and the early one for -min.
# An input also gets its clock's margin, later for -max and earlier for
# -min (INPUT MARGIN below), and an output's -min delay loses its clock's
# hold margin (OUTPUT HOLD MARGIN below).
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
  if {$command eq "set_input_delay"} {
    set check [expr {$side eq "late" ? "setup" : "hold"}]
    set margin [expr {$side eq "late" ? "+" : "-"}]
    set value "$delay + \$${clock}_${side}_arrival $margin \$${clock}_input_${check}_margin"
  } elseif {$side eq "early"} {
    set value "$delay - \$${clock}_early_arrival - \$${clock}_output_hold_margin"
  } else {
    set value "$delay - \$${clock}_late_arrival"
  }
  return [concat $command -clock $clock $flags "\[expr {$value}\]" [render $ports]]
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

# INPUT MARGIN
# Sign-off drives each clock port through the cell that drives every other
# input and times that driver late at the reference register and early at
# the capturing one. A model that starts at the clock pin cannot carry this,
# so the inputs read better than sign-off by the driver's late-to-early
# spread. It is measured here at the reference register, with the cell put
# on the clock ports after the arrivals above were taken without it.
set drive_cells {}
foreach entry $recorded {
  lassign $entry command words
  if {$command eq "set_driving_cell"} {
    lappend drive_cells [lindex $words [lsearch -exact $words -lib_cell]+1]
  }
}
set drive_cells [lsort -unique $drive_cells]
if {[llength $drive_cells] != 1} {
  error "the constraints drive their inputs with [llength $drive_cells] cells ($drive_cells), one was expected"
}
foreach entry $recorded {
  lassign $entry command words
  if {$command eq "create_clock"} {
    set_driving_cell -lib_cell [lindex $drive_cells 0] [lindex $words end]
  }
}
set spread_of {}
dict for {clock values} $reference_of {
  lassign $values picked name pin early late mean
  lassign [pin_arrival $clock $pin] driven_early driven_late
  dict set spread_of $clock [expr {($driven_late - $late) - ($driven_early - $early)}]
}

# Even after this spread the inputs' medians read better than sign-off's,
# because of the two extractions and the registers picked on them. The rest
# below is measured on layouts T43 and P34: the largest input median over
# both clocks and modes in hand-off H14 against sign-off run S30, added to
# the rest that H14 carried, rounded up to 0.5 ps:
#   SS setup  clk func    +0.37 plus 0.5 = 0.87
#   SS hold   hclk shift  -1.12 plus 2.5 = 1.38
#   FF setup  clk func    -1.71 plus 2.0 = 0.29
#   FF hold   hclk shift  -0.38 plus 1.0 = 0.62
# It must be measured again when the layout changes.
set rest_of_median {SS {setup 1.0 hold 1.5} FF {setup 0.5 hold 1.0}}
if {![dict exists $rest_of_median $corner]} {
  error "no measured rest of the input medians at $corner"
}

# OUTPUT HOLD MARGIN
# The outputs' hold medians also read better than sign-off's, while their
# setup medians are on the safe side. Each clock's outputs therefore lose
# from their -min delay the largest hold median of its outputs over both
# modes in H14 against S30, added to the margin that H14 carried, rounded
# up to 0.5 ps:
#   SS  clk  -0.43 plus 1.0 = 0.57   hclk +0.05 plus 3.5 = 3.55
#   FF  clk  +0.19 plus 1.5 = 1.69   hclk -0.54 plus 2.0 = 1.46
# It must be measured again when the layout changes.
set output_hold_margin {SS {clk 1.0 hclk 4.0} FF {clk 2.0 hclk 1.5}}
if {![dict exists $output_hold_margin $corner]} {
  error "no measured output hold margin at $corner"
}
dict for {clock values} $reference_of {
  if {![dict exists $output_hold_margin $corner $clock]} {
    error "no measured output hold margin for $clock at $corner"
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
  lassign $values picked name pin early late mean
  puts $file "# $clock: $name"
  puts $file "set ${clock}_late_arrival [format %.1f $late]"
  puts $file "set ${clock}_early_arrival [format %.1f $early]"
}
puts $file ""
puts $file "# INPUT MARGIN"
puts $file "# Added to each input's -max delay and taken from its -min delay, in ps. The"
puts $file "# clock port's driver ([lindex $drive_cells 0]) is timed late at the reference"
puts $file "# register and early at the capturing one in the block's sign-off, which the"
puts $file "# block's timing views leave out. The rest is the input medians' remaining"
puts $file "# difference from sign-off at $corner in hand-off H14 (against run S30)."
dict for {clock spread} $spread_of {
  set spread [expr {ceil($spread * 10.0) / 10.0}]
  foreach check {setup hold} {
    set rest [dict get $rest_of_median $corner $check]
    puts $file [format "set %s_input_%s_margin %.1f ;# driver spread %.1f (measured at %s), rest %.1f (H14)" \
      $clock $check [expr {$spread + $rest}] $spread $corner $rest]
  }
}
puts $file ""
puts $file "# OUTPUT HOLD MARGIN"
puts $file "# Taken from each output's -min delay, in ps: the largest hold median of the"
puts $file "# clock's outputs over sign-off's at $corner in hand-off H14 (against run S30)."
dict for {clock values} $reference_of {
  puts $file [format "set %s_output_hold_margin %.1f" $clock [dict get $output_hold_margin $corner $clock]]
}
puts $file [join $lines \n]
close $file

dict for {clock values} $reference_of {
  lassign $values picked name pin early late mean
  puts [format "%s %s: %s late arrival %.1f ps, early %.1f ps at %s (mean %.1f ps, late %+.1f, early %+.1f)" \
    $mode $corner $clock $late $early $name $mean [expr {$late - $mean}] [expr {$early - $mean}]]
  if {$name ne $picked} {
    puts "$mode $corner: $clock reference $name on the parasitics, $picked before them"
  }
  puts [format "%s %s: %s input margin, driver spread %.2f ps at the reference register, rest %.1f setup and %.1f hold" \
    $mode $corner $clock [dict get $spread_of $clock] [dict get $rest_of_median $corner setup] \
    [dict get $rest_of_median $corner hold]]
}
puts "wrote $output: [llength $recorded] constraints"
