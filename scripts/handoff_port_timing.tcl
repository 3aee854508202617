source flow/common.tcl

set view $::env(VIEW)
set corner $::env(CORNER)
set out $::env(CHECK_OUT)
set name $::env(SESSION)
set tile_master vperm_tile
set failures {}

# The constraints are read as the timing views were written: the tree is
# built and the clock ports have no driver.
set ::clock_tree_built 1
set ::timing_model_view 1

# DESIGN
# The flat view takes both netlists with every parasitic, the hier view the
# block's netlist with the tiles by their timing views, and the model view
# the block's own timing view in a wrapper with the netlist's ports.
read_kit_liberty $corner
switch $view {
  flat {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(BLOCK_NETLIST)
    link_design $design
  }
  hier {
    read_liberty $::env(TILE_LIB)
    read_verilog $::env(BLOCK_NETLIST)
    link_design $design
  }
  model {
    read_liberty $::env(BLOCK_LIB)
    set file [open $::env(BLOCK_NETLIST)]
    set text [read $file]
    close $file
    set header [string range $text 0 [string first ";\n" $text [string first "module $design " $text]]]
    set body [string range $text [string length $header] [string first endmodule $text]]
    set ports {}
    set lines {}
    foreach {line direction range port} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $body] {
      lappend ports $port
      lappend lines "  $direction $range $port;"
    }
    set file [open $out/${name}_wrapper.v w]
    puts $file "module ${design}_model ([join $ports {, }]);"
    puts $file [join $lines \n]
    puts $file "  $design u_block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $out/${name}_wrapper.v
    link_design ${design}_model
  }
  default { error "unknown view $view" }
}
# The block's own constraints pick their reference registers while they
# are read, so the block's parasitics go in first, as sign-off reads them.
if {$view eq "hier"} {
  read_spef $::env(BLOCK_SPEF)
}
read_constraints $::env(SDC)

# PARASITICS
if {$view in {flat hier}} {
  if {[catch {read_spef $::env(BLOCK_SPEF)} message]} {
    lappend failures "block parasitics not read: $message"
  }
}
if {$view eq "flat"} {
  set tiles [get_cells -filter "ref_name == $tile_master" *]
  if {[llength $tiles] != 8} {
    lappend failures "found [llength $tiles] instances of $tile_master, not 8"
  }
  foreach tile $tiles {
    if {[catch {read_spef -path [get_name $tile] $::env(TILE_SPEF)} message]} {
      lappend failures "parasitics of [get_name $tile] not read: $message"
    }
  }
}
if {$view in {flat hier}} {
  # Unused outputs, such as an adder's carry, have no wire to annotate.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)(\nFound|$)} $annotation -> listed names]} {
    lappend failures "no count of unannotated drivers in the annotation report"
  } else {
    set unannotated 0
    foreach driver [split [string trim $names] \n] {
      set net [get_nets -quiet -of_objects [get_pins [string trim $driver]]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
      }
    }
    if {$unannotated > 0} {
      lappend failures "$unannotated drivers with loads have no parasitics"
    }
  }
}

# CLOCK ARRIVAL
# Only where the constraints pick their reference registers themselves:
# the late and early arrival at the register picked, and at the register
# that the hand-off constraints name, with the plain mean.
set handoff_reference {}
if {[info exists ::env(HANDOFF_SDC)]} {
  set file [open $::env(HANDOFF_SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^# (\w+): (\S+)$} $line -> clock pin]} {
      dict set handoff_reference $clock $pin
    }
  }
  close $file
}
set arrivals {}
if {[llength [info commands at_mean_arrival]]} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      lappend failures "no reference register for $clock"
      continue
    }
    set pins [list own [lindex $words $at+1]]
    if {[dict exists $handoff_reference $clock]} {
      dict set pins handoff [get_pins [dict get $handoff_reference $clock]]
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict for {owner pin} $pins {
      set head "($clock ^) r "
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        lappend failures "no rising arrival of $clock at [get_full_name $pin]"
        continue
      }
      lappend arrivals [format "%s %s early %.2f late %.2f mean %.2f at %s" $clock $owner \
        [expr {$early - $rise}] [expr {$late - $rise}] [mean_clock_arrival $clock] [get_full_name $pin]]
    }
  }
}

# PORTS
# Setup and hold slack of each port's worst path, in ps. A port that no
# path is timed through reads "none", one held by case analysis "constant"
# and a clock port "clock".
set rows {}
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set pin [sta::get_port_pin $object]
  set row [list $port [get_property $object direction]]
  if {[sta::is_clock_src $pin]} {
    lappend rows [join [concat $row clock clock]]
    continue
  }
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    lappend rows [join [concat $row constant constant]]
    continue
  }
  # The timer gives an input that drives nothing a slack of minus its
  # arrival, although no path starts there.
  set net [get_nets -quiet $port]
  if {[get_property $object direction] eq "input" && ($net eq "" ||
      ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend rows [join [concat $row none none]]
    continue
  }
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} {
      lappend row none
    } else {
      lappend row [format %.2f $slack]
      incr timed
    }
  }
  lappend rows [join $row]
}
if {!$timed} {
  lappend failures "no port is timed"
}

set file [open $out/$name.ports w]
puts $file [join $rows \n]
close $file
set file [open $out/$name.txt w]
puts $file "$name: [llength $rows] ports, [llength $failures] failures"
foreach arrival $arrivals {
  puts $file "arrival $arrival"
}
foreach failure $failures {
  puts $file "FAIL: $failure"
}
close $file
if {[llength $failures]} {
  error "$name: [join $failures {; }]"
}
