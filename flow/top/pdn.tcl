source flow/common.tcl
source flow/top/settings.tcl
load_top_stage SS

proc um {value} {
  return [ord::dbu_to_microns $value]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM BAND
# The tiles' SRAMs sit at mid-height of each tile, so the band is centred
# on the tile row.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set tile $inst
    break
  }
}
set tile_middle [expr {([um [[$tile getBBox] yMin]] + [um [[$tile getBBox] yMax]]) / 2.0}]
set band_low [expr {$tile_middle - $sram_band_height / 2.0}]
set band_straps [expr {int(ceil($sram_band_height / $band_m8_pitch))}]
set band_offset [expr {$m8_offset + floor(($band_low - $m8_offset) / $band_m8_pitch) * $band_m8_pitch}]
puts [format "SRAM band: y %.2f to %.2f um, %d extra M8 pairs" $band_low \
  [expr {$band_low + $sram_band_height}] $band_straps]

# BLOCK GRID
# Rails, M5 and M6 straps in the top's own areas (the tiles obstruct M1 to
# M6), M7 over the whole block joined to the tiles' M6 supply pins, and M8
# and M9 over everything. The M9 straps are the block's supply pins, on
# which the chip's bumps land.
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid block -layer M8 -width $m89_width -spacing [expr {$pair_gap - $m89_width}] \
  -pitch $m8_pitch -offset $m8_offset
# Extra M8 pairs over the SRAM band, on the same tracks as the sparse ones
# wherever the two meet.
add_pdn_stripe -grid block -layer M8 -width $m89_width -spacing [expr {$pair_gap - $m89_width}] \
  -pitch $band_m8_pitch -offset $band_offset -number_of_straps $band_straps
add_pdn_stripe -grid block -layer M9 -width $m89_width -spacing [expr {$m9_pitch / 2.0 - $m89_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Cut pitches that keep the via arrays within the kit's spacing rules.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# TILE PINS
# The tiles' M6 supply straps are joined to the block's M7 straps above.
# The block's M5 and M6 straps stop 0.3 um short of every tile, because an
# M6 strap that ended 0.04 um below a tile's corner broke the M6 spacing
# to the tile's obstruction.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo {0.3 0.3 0.3 0.3}
add_pdn_connect -grid tiles -layers [list $supply_pin_layer M7] -cut_pitch 0.078

pdngen

# FEED POINTS
# The block is fed over 16 um pad footprints at 50 um per rail, as many
# as the outline holds whole pitches of, centred, with the two rails offset
# by half a pitch along x. Each footprint feeds its rail at three heights
# on every M9 strap of that rail that lies under it. The list is written
# for the sign-off configuration's power sources.
proc m9_straps {net} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  return $straps
}
set columns [expr {int(floor($width / $pad_pitch))}]
set rows [expr {int(floor($height / $pad_pitch))}]
set span_x [expr {($columns - 1) * $pad_pitch + $pad_pitch / 2.0}]
set first_x [expr {($width - $span_x) / 2.0}]
set first_y [expr {($height - ($rows - 1) * $pad_pitch) / 2.0}]
set lines {}
foreach net {VDD VSS} shift [list 0.0 [expr {$pad_pitch / 2.0}]] {
  set straps [m9_straps $net]
  set points {}
  set pads 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$first_x + $shift + $column * $pad_pitch}]
      set y [expr {$first_y + $row * $pad_pitch}]
      set found 0
      foreach strap $straps {
        lassign $strap x1 x2 y1 y2
        set centre [expr {($x1 + $x2) / 2.0}]
        if {$x1 < $x - $pad_size / 2.0 || $x2 > $x + $pad_size / 2.0 || $y1 > $y || $y2 < $y} {
          continue
        }
        foreach dy [list [expr {-$pad_size / 3.0}] 0.0 [expr {$pad_size / 3.0}]] {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        }
        incr found
      }
      if {!$found} {
        error [format "no %s M9 strap under the pad at (%.2f, %.2f)" $net $x $y]
      }
      incr pads
    }
  }
  puts "feed points: $net, $pads pads, [llength $points] points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
set file [open $::env(STAGE_OUT)/power_sources.toml w]
puts $file [format "# Generated by flow/top/pdn.tcl (make top-pdn): %d x %d pads of %.0f um a rail at %.0f um pitch." \
  $columns $rows $pad_size $pad_pitch]
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file

# The grid generator also marks the ends of lower straps as pins. Only the
# M9 straps are the block's supply pins, so the rest go.
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $shape
      }
    }
  }
}

save_stage pdn
