source flow/common.tcl
source flow/top/settings.tcl
source flow/stage_report.tcl
source flow/top/tile_clock.tcl
load_top_stage {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# GLOBAL ROUTE
# Overflow is counted from the report rather than stopping the stage, so
# that the map below shows where it lies.
foreach report {congestion_markers.rpt congestion_repaired.rpt} {
  file delete -force $::env(STAGE_OUT)/$report
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT)/congestion_markers.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental

# The global routes read the top's deep branches about 80 ps slower than
# extraction does, so the tiles look early here. Levelled again on these
# estimates, they came out 29 to 45 ps late on the extracted wires and flat
# timing missed by 26 ps, so the balance is only reported.
set balance [level_tile_clocks -global_routing 0]
set file [open $::env(STAGE_OUT)/clock_balance.rpt w]
puts $file $balance
close $file

# The last gasp of setup repair closes near misses at higher prices and in
# the clock tree. Left out, the routes after repair stay near the first
# route, which had room.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)/congestion_repaired.rpt

check_placement
estimate_parasitics -global_routing
stage_report global_route
set overflow 0
if {[file exists $::env(STAGE_OUT)/congestion_repaired.rpt]} {
  set report [open $::env(STAGE_OUT)/congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
set summary [open $::env(STAGE_OUT)/summary.txt a]
puts $summary "overflow_edges $overflow"
close $summary
puts "global route: $overflow gcell edges over capacity"

save_stage global_route
set guides $::env(STAGE_OUT)/route.guide
write_guides $guides

# STRIP CUTS
# Horizontal wires that cross each vertical cut of the strip, counted from
# the route guides, against the horizontal tracks that the strip offers.
set block [ord::get_db_block]
set tile_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set tile_bottom [expr {min($tile_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set strip_low $south_margin
set strip_high $tile_bottom
set width [um [[$block getDieArea] xMax]]
set horizontal {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    dict set horizontal [$layer getName] [um [$layer getPitch]]
  }
}
set step 10.0
set cuts {}
for {set x $step} {$x < $width} {set x [expr {$x + $step}]} {
  lappend cuts $x
}
set counts [dict create]

# The same guides give a map of demand over capacity in bins of 4 um, on
# the layers of each direction that the bin offers (only M7 over a tile).
set bin 4.0
set columns [expr {int(ceil($width / $bin))}]
set rows [expr {int(ceil([um [[$block getDieArea] yMax]] / $bin))}]
set pitches {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    dict set pitches [$layer getName] [list [string index [$layer getDirection] 0] [um [$layer getPitch]]]
  }
}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    lappend tile_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc over_tile {x y} {
  foreach box $::tile_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
array set demand {}

# Each net counts once in a bin and once at a cut, however many of its
# guide boxes overlap there.
proc add_net {} {
  foreach key [array names ::net_bins] {
    incr ::demand($key)
  }
  foreach key [array names ::net_cuts] {
    dict incr ::counts $key
  }
  array unset ::net_bins
  array unset ::net_cuts
}
array set net_bins {}
array set net_cuts {}
set file [open $guides]
while {[gets $file line] >= 0} {
  if {$line eq ")"} {
    add_net
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {![dict exists $pitches $layer]} {
    continue
  }
  set x1 [um $x1]
  set x2 [um $x2]
  set y1 [um $y1]
  set y2 [um $y2]
  set direction [lindex [dict get $pitches $layer] 0]
  if {$direction eq "H"} {
    if {$x2 - $x1 < 1.0} {
      continue
    }
    set row [expr {int(($y1 + $y2) / 2.0 / $bin)}]
    for {set column [expr {int($x1 / $bin)}]} {$column <= int(($x2 - 0.001) / $bin)} {incr column} {
      set net_bins(H,$column,$row) 1
    }
    if {[dict exists $horizontal $layer] && $y2 > $strip_low && $y1 < $strip_high} {
      foreach x $cuts {
        if {$x1 < $x && $x2 > $x} {
          set net_cuts($x\ $layer) 1
        }
      }
    }
  } else {
    if {$y2 - $y1 < 1.0} {
      continue
    }
    set column [expr {int(($x1 + $x2) / 2.0 / $bin)}]
    for {set row [expr {int($y1 / $bin)}]} {$row <= int(($y2 - 0.001) / $bin)} {incr row} {
      set net_bins(V,$column,$row) 1
    }
  }
}
close $file

set capacity_open {H 0.0 V 0.0}
dict for {layer entry} $pitches {
  lassign $entry direction pitch
  dict set capacity_open $direction [expr {[dict get $capacity_open $direction] + $bin / $pitch}]
}
set capacity_tile [dict create H 0.0 V [expr {$bin / [lindex [dict get $pitches M7] 1]}]]
set image [open $::env(STAGE_OUT)/congestion.ppm w]
puts $image "P3\n$columns $rows\n255"
set hot 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set pixels {}
  for {set column 0} {$column < $columns} {incr column} {
    set tile [over_tile [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}]]
    set ratio 0.0
    foreach direction {H V} {
      set capacity [dict get [expr {$tile ? $capacity_tile : $capacity_open}] $direction]
      set used [expr {[info exists demand($direction,$column,$row)] ? $demand($direction,$column,$row) : 0}]
      if {$capacity > 0} {
        set ratio [expr {max($ratio, $used / $capacity)}]
      }
    }
    if {$ratio > 0.8} {
      incr hot
    }
    # blue below half, through green and yellow to red at full
    set level [expr {min(1.0, $ratio)}]
    set red [expr {int(255 * min(1.0, max(0.0, 2.0 * $level - 0.6)))}]
    set green [expr {int(255 * min(1.0, 2.0 * $level) * (1.0 - max(0.0, $level - 0.8) * 5.0))}]
    set blue [expr {int(255 * max(0.0, 1.0 - 2.5 * $level)) + ($tile ? 40 : 0)}]
    lappend pixels $red [expr {max(0, $green)}] [expr {min(255, $blue)}]
  }
  puts $image $pixels
}
close $image
puts [format "congestion map: %d of %d bins over 80%% of their tracks" $hot [expr {$rows * $columns}]]
set tracks 0.0
dict for {layer pitch} $horizontal {
  set tracks [expr {$tracks + ($strip_high - $strip_low) / $pitch}]
}
set busiest 0
set busiest_x 0
set lines {}
foreach x $cuts {
  set total 0
  set parts {}
  dict for {layer pitch} $horizontal {
    set count [expr {[dict exists $counts "$x $layer"] ? [dict get $counts "$x $layer"] : 0}]
    incr total $count
    lappend parts "$layer $count"
  }
  lappend lines [format "x %6.1f  %5d wires  %s" $x $total [join $parts {, }]]
  if {$total > $busiest} {
    set busiest $total
    set busiest_x $x
  }
}
set report [open $::env(STAGE_OUT)/congestion.rpt w]
puts $report [format "strip y %.2f to %.2f um, %.0f horizontal tracks on %s" $strip_low $strip_high $tracks [dict keys $horizontal]]
puts $report [format "busiest cut at x %.1f um: %d wires, %.0f%% of the tracks" $busiest_x $busiest [expr {100.0 * $busiest / $tracks}]]
puts $report [join $lines \n]
close $report
puts [format "busiest strip cut at x %.1f um: %d wires of %.0f tracks" $busiest_x $busiest $tracks]
