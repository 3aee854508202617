# STAGE CHECKS
# Constraints that match nothing already fail in read_constraints.
set failures {}

proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set lines {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

set report [unconstrained_endpoints]
if {[llength $report]} {
  lappend failures "unconstrained endpoints in func: [join [lrange $report 0 5] {; }]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      }
    }
  }
}
# Cells join the rails only once they are legalized, so before detailed
# placement only the grid and the macros are checked.
set grid_options [expr {[info exists cells_legal] && $cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "power grid $net: $message"
  }
}

# scan shift mode, read last because its clock replaces the functional one
read_constraints $::env(SDC_SHIFT)
set report [unconstrained_endpoints]
if {[llength $report]} {
  lappend failures "unconstrained endpoints in shift: [join [lrange $report 0 5] {; }]"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] stage checks failed"
}
puts "stage checks: constraints, endpoints, macros and supplies pass"
