source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set failures {}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# AREAS
# Standard cells (taps and tie cells included, fillers not) and macros
# over the core, as on the final database.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  lappend failures "no core or no cells in $::env(STAGE_IN)"
  set share 0.0
} else {
  set share [expr {($cell_area + $macro_area) / $core_area}]
}
puts [format "%s utilization: %.2f%% (%d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um = %.1f um2)" \
  $design [expr {100 * $share}] $cells $cell_area $macros $macro_area [um [$core dx]] [um [$core dy]] $core_area]

# TARGET
# The tile is sized for its target on the final database. The top has
# none of its own, so its figure is reported only.
if {[info exists utilization] && [info exists utilization_tolerance]} {
  set low [expr {$utilization - $utilization_tolerance}]
  set high [expr {$utilization + $utilization_tolerance}]
  if {$share < $low || $share > $high} {
    lappend failures [format "utilization %.2f%% is outside %.1f%% to %.1f%% (target %.1f%%)" \
      [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $utilization}]]
  } else {
    puts [format "within %.1f%% to %.1f%% (target %.1f%%)" [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $utilization}]]
  }
} else {
  set free [expr {$core_area - $macro_area}]
  if {$free > 0} {
    puts [format "own cells over the core less the macros: %.2f%%" [expr {100 * $cell_area / $free}]]
  }
  puts "$design has no utilization target in its settings: figure reported only"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "check_utilization: [llength $failures] failures"
}
puts "check_utilization: pass"
