# HELD PORT TREES
# scan_en_i and test_mode_i are held by case analysis in both modes, so the
# port buffering and the repairs never see their slew. Each gets a tree
# built here from its sinks' places: a branch for each tile pin, a branch
# for each group of the top's cells, and levels above them until one buffer
# at the port drives the rest. The tree is then kept from later repairs.
proc held_loads {net} {
  set loads {}
  set buffers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [held_loads [$output getNet]] more_loads more_buffers
          lappend loads {*}$more_loads
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend loads $pin
    }
  }
  return [list $loads $buffers]
}

proc pin_place {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
}

# Halves a group across its longer side until each part has at most count
# pins within a box of span by span.
proc location_groups {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [location_groups [lrange $sorted $half end] $count $span]]
}

# A buffer goes to its loads' centre. A centre over a tile or a channel
# moves down into the strip.
proc buffer_place {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  if {$x > $::held_column_edge && $y > $::held_strip_top} {
    set y $::held_strip_top
  }
  return [list $x $y]
}

# Loads farther than the reach from their buffer get a chain of repeaters
# along the strip and the column, so that no stretch of wire sets the slew.
proc repeat_far_loads {buffer name} {
  set output [[sta::sta_to_db_inst $buffer] findITerm Y]
  set repeaters {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [pin_place $output] x y
    lassign [pin_place $load] load_x load_y
    while {abs($load_x - $x) + abs($load_y - $y) > $::held_reach} {
      set step [expr {0.8 * $::held_reach}]
      if {$y <= $::held_strip_top || $load_x <= $::held_column_edge} {
        set along_x [expr {min($step, abs($load_x - $x))}]
      } else {
        set along_x [expr {max(0.0, $step - abs($load_y - $y))}]
      }
      set along_y [expr {min($step - $along_x, abs($load_y - $y))}]
      set x [expr {$x + ($load_x > $x ? $along_x : -$along_x)}]
      set y [expr {$y + ($load_y > $y ? $along_y : -$along_y)}]
      lappend repeaters [insert_buffer -buffer_cell $::held_repeater_cell -load_pins [list [sta::db_to_sta_pin $load]] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    }
  }
  return $repeaters
}

set block [ord::get_db_block]
set held_strip_top 1e9
set held_column_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    set held_strip_top [expr {min($held_strip_top, [ord::dbu_to_microns [$box yMin]] - 1.0)}]
    set held_column_edge [expr {min($held_column_edge, [ord::dbu_to_microns [$box xMin]] - $tile_halo_x)}]
  }
}

set held_buffers {}
set held_levels_of [dict create]
foreach port $held_ports {
  set net [[$block findBTerm $port] getNet]
  lassign [held_loads $net] loads buffers

  # earlier buffers
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  if {[llength [$net getITerms]] != [llength $loads]} {
    error "$port: [llength [$net getITerms]] pins on the port's net after its buffers went, [llength $loads] expected"
  }
  puts "$port: [llength $loads] loads, [llength $buffers] earlier buffers removed"

  # branches and levels
  set level 0
  foreach entry $held_levels {
    if {[llength [$net getITerms]] <= $held_root_count} {
      break
    }
    incr level
    set groups {}
    set cells {}
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        lappend groups [list [pin_place $pin]]
      } else {
        lappend cells [pin_place $pin]
      }
    }
    if {[llength $cells]} {
      lappend groups {*}[location_groups $cells [dict get $entry count] [dict get $entry span]]
    }
    foreach group $groups {
      set pins [lmap item $group {sta::db_to_sta_pin [lindex $item 2]}]
      set buffer [insert_buffer -buffer_cell [dict get $entry cell] -load_pins $pins \
        -location [buffer_place $group] -buffer_name ${port}_level${level}_ -net_name ${port}_level${level}_]
      lappend held_buffers $buffer
      dict lappend held_levels_of $port [list $level $buffer]
    }
    puts "$port: level $level, [llength $groups] buffers"
  }
  if {[llength [$net getITerms]] > $held_root_count} {
    error "$port: [llength [$net getITerms]] loads left for the root after [llength $held_levels] levels"
  }

  # root at the port
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root [insert_buffer -buffer_cell $held_root_cell -net [get_nets $port] -location [list $x 1.0] \
    -buffer_name ${port}_root_ -net_name ${port}_root_]
  lappend held_buffers $root
  dict lappend held_levels_of $port [list root $root]

  # repeaters
  set repeaters {}
  foreach entry [dict get $held_levels_of $port] {
    lappend repeaters {*}[repeat_far_loads [lindex $entry 1] ${port}_repeat_]
  }
  foreach buffer $repeaters {
    lappend held_buffers $buffer
    dict lappend held_levels_of $port [list repeat $buffer]
  }
  puts "$port: [llength $repeaters] repeaters"
}
detailed_placement

set held_nets {}
foreach buffer $held_buffers {
  set_dont_touch $buffer
  lappend held_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
foreach port $held_ports {
  lappend held_nets [get_nets $port]
}
set_dont_touch $held_nets

# LOGIC BEHIND THE PORTS
# Gates that the held ports feed drive nets that are constant in both modes
# too, so repair left them alone. They are repaired here with the ports
# free, and the trees above stay as built.
unset_case_analysis [get_ports $held_ports]
estimate_parasitics -placement
repair_design
detailed_placement

# SLEW
# Timed with the ports free, as sign-off reads them. Each line is one net of
# a tree, and every load must keep the margin below its limit.
proc net_slews {net} {
  with_output_to_variable text { report_check_types -max_slew -net $net -max_count 100000 -digits 2 }
  set slews {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)} $line -> pin limit slew] &&
        [string first / $pin] >= 0 && [get_property [sta::find_pin $pin] direction] eq "input"} {
      lappend slews [list $pin $slew $limit]
    }
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $slews] != [llength $pins]} {
    error "[get_full_name $net]: the slew report has [llength $slews] of its [llength $pins] loads"
  }
  return $slews
}

estimate_parasitics -placement
set lines [list [format "%-12s %-7s %-30s %6s %9s %9s %6s  %s" port level net loads worst_ps limit_ps use_% "worst load"]]
set misses {}
foreach port $held_ports {
  set sinks 0
  set port_worst 0.0
  set entries [list [list port [get_nets $port]]]
  set levels [lsort -unique -integer [lsearch -all -inline -regexp \
    [lmap entry [dict get $held_levels_of $port] {lindex $entry 0}] {^[0-9]+$}]]
  foreach wanted [list root {*}$levels repeat] {
    foreach entry [dict get $held_levels_of $port] {
      lassign $entry level buffer
      if {$level eq $wanted} {
        lappend entries [list $level [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      }
    }
  }
  foreach entry $entries {
    lassign $entry level net
    set worst {"" 0.0 1.0}
    foreach slew [net_slews $net] {
      lassign $slew pin value limit
      if {$value / $limit > [lindex $worst 1] / [lindex $worst 2]} {
        set worst $slew
      }
      if {$value > (1.0 - $held_slew_margin) * $limit} {
        lappend misses "$pin [format %.1f $value] ps against [format %.1f $limit]"
      }
      if {![string match ${port}_* [get_name [get_cells -of_objects [sta::find_pin $pin]]]]} {
        incr sinks
      }
    }
    lassign $worst pin value limit
    set use [expr {100.0 * $value / $limit}]
    set port_worst [expr {max($port_worst, $use)}]
    lappend lines [format "%-12s %-7s %-30s %6d %9.1f %9.1f %6.1f  %s" $port $level [get_full_name $net] \
      [llength [get_pins -of_objects $net -filter "direction == input"]] $value $limit $use $pin]
  }
  set summary [format "%s: %d sinks, %d buffers, worst load at %.1f%% of its limit" $port $sinks \
    [llength [dict get $held_levels_of $port]] $port_worst]
  lappend summaries $summary
  puts $summary
}
set file [open $::env(STAGE_OUT)/held_nets.rpt w]
puts $file [join $summaries \n]
puts $file ""
puts $file [join $lines \n]
if {[llength $misses]} {
  puts $file "\nloads within [expr {round(100 * $held_slew_margin)}]% of their limit:\n[join $misses \n]"
}
close $file
read_constraints $::env(SDC_FUNC)
if {[llength $misses]} {
  error "held ports: [llength $misses] loads within [expr {round(100 * $held_slew_margin)}]% of their slew limit, first [lindex $misses 0]"
}
