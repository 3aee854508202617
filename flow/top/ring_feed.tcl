# RING FEED LANES
# The 522 ring feed wires run from the crossbar to u_tile0's west pins. Left
# to repair, their repeaters followed the crossbar's registers into the top
# of the strip, where the crossbar's legs enter the tiles, and the global
# router ran out of horizontal tracks there. Each wire gets its own lane in
# the lower strip instead: a repeater under its driver, repeaters along the
# lane, and a last one where the wire climbs to its pin. Wires to the higher
# pins take the lower lanes and climb further west, so that the climbs do
# not cross the lanes.
proc ring_source {pin} {
  set removed {}
  set net [$pin getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $net $removed]
    }
    lappend removed $driver
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set ring_pins {}
foreach pin [[$block findInst u_tile0] getITerms] {
  if {[string match ring_in_* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
    lassign [$pin getAvgXY] found x y
    lappend ring_pins [list [ord::dbu_to_microns $y] $pin]
  }
}
set ring_pins [lsort -real -decreasing -index 0 $ring_pins]

# earlier repeaters
set removed {}
foreach entry $ring_pins {
  lappend removed {*}[lindex [ring_source [lindex $entry 1]] 1]
}
if {[llength $removed]} {
  remove_buffers {*}[lmap inst $removed {$inst getName}]
}

# lanes
set lanes [llength $ring_pins]
set repeaters 0
set lane_nets {}
for {set index 0} {$index < $lanes} {incr index} {
  lassign [lindex $ring_pins $index] pin_y pin
  set share [expr {$lanes > 1 ? double($index) / ($lanes - 1) : 0.0}]
  set lane_y [expr {$ring_lane_low + $share * ($ring_lane_high - $ring_lane_low)}]
  set climb_x [expr {$ring_climb_low + $share * ($ring_climb_high - $ring_climb_low)}]
  set source [lindex [ring_source $pin] 0]
  foreach term [$source getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found source_x source_y
      set source_x [ord::dbu_to_microns $source_x]
    }
  }
  set steps [expr {max(1, int(ceil(($source_x - $climb_x) / $ring_step)))}]
  set load [sta::db_to_sta_pin $pin]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$climb_x + $step * ($source_x - $climb_x) / $steps}]
    set buffer [insert_buffer -buffer_cell $ring_repeater_cell -load_pins [list $load] -location [list $x $lane_y] \
      -buffer_name ring_feed_ -net_name ring_feed_]
    lappend lane_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
}

# Repair may size the repeaters but keeps the lanes.
set_dont_touch $lane_nets
puts "ring feed: $lanes lanes, [llength $removed] earlier repeaters removed, $repeaters placed"
