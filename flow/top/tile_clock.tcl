# TILE CLOCK LEVEL
# The tree balances each tile's clock pin against the latest register of the
# tile, which its timing model gives as max_clock_tree_path. The port
# budgets count from the mean arrival, and inside the tile that mean lies
# about 40 ps before the latest register, so the tree leaves the tiles'
# registers early. Buffers in front of each tile's clock pin bring the
# tile's mean up to the mean of the top's registers at SS.
proc tile_mean_arrival {corner} {
  set name $::env(TILE_VIEWS)/${::tile_master}_${corner}_clock.txt
  if {![file exists $name]} {
    error "$name is missing: the tile's abstract writes it beside the timing model"
  }
  set file [open $name]
  set line [gets $file]
  close $file
  if {![regexp {^clk_i mean (-?[0-9.]+)$} $line -> mean]} {
    error "$name: cannot read \"$line\""
  }
  return $mean
}

# Early and late arrival at a pin in one corner, midway, as the port
# budgets take them.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc tile_clock_gap {pin top inside} {
  return [expr {[clock_pin_arrival $pin SS] + $inside - $top}]
}

# Adds lag buffers until each tile's mean lies within tile_clock_tolerance
# of the top's mean, and prints the balance. One buffer moves the pin by
# 20 to 40 ps, so the buffer next to the pin then takes whichever of the
# lag cells leaves the tile nearest the top's mean. A tile that lies later
# than that keeps its pin as it is.
proc level_tile_clocks {estimate {adjust 1}} {
  set top [expr {[mean_clock_arrival clk SS] - $::tile_clock_aim}]
  set inside [tile_mean_arrival SS]
  set block [ord::get_db_block]
  set lines {}
  foreach inst [get_cells -filter "ref_name == $::tile_master" *] {
    set name [get_name $inst]
    set pin [get_pins $name/clk_i]
    set start [clock_pin_arrival $pin SS]
    lassign [[$block findITerm $name/clk_i] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 1.0}]]
    set count 0
    while {$adjust && $top - $inside - [clock_pin_arrival $pin SS] > $::tile_clock_tolerance
           && $count < $::tile_clock_lag_limit} {
      set lag [expr {[llength [get_cells -quiet ${name}_clock_lag*]]}]
      set buffer [insert_buffer -buffer_cell $::tile_clock_lag_buffer -load_pins [list $name/clk_i] \
        -location $location -buffer_name ${name}_clock_lag$lag -net_name ${name}_clock_lag$lag]
      set_dont_touch $buffer
      incr count
      estimate_parasitics $estimate
    }
    set driver [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {$adjust && [llength $driver] == 1 && [string match ${name}_clock_lag* [get_name $driver]]} {
      unset_dont_touch $driver
      set best [get_property $driver ref_name]
      set best_gap [expr {abs([tile_clock_gap $pin $top $inside])}]
      foreach cell $::tile_clock_lag_cells {
        replace_cell $driver $cell
        estimate_parasitics $estimate
        set gap [expr {abs([tile_clock_gap $pin $top $inside])}]
        if {$gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      replace_cell $driver $best
      set_dont_touch $driver
      estimate_parasitics $estimate
    }
    set end [clock_pin_arrival $pin SS]
    lappend lines [format "%s/clk_i: %d lag buffers, pin %.1f ps from %.1f, registers %.1f against %.1f, %+.1f" \
      $name $count $end $start [expr {$end + $inside}] $top [expr {$end + $inside - $top}]]
  }
  puts [join $lines \n]
  return [join $lines \n]
}
