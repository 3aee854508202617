source flow/common.tcl
source flow/top/settings.tcl

read_kit_lef
read_lef $::env(TILE_VIEWS)/$tile_master.lef
read_kit_liberty SS
read_liberty $::env(TILE_VIEWS)/${tile_master}_SS.lib
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FUNC)
source $kit/setRC.tcl

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# TILES
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != $tile_count} {
  error "expected $tile_count $tile_master instances, found [llength $tiles]"
}
set tiles [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $tiles]
set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]

# BLOCK SIZE
# Height from the margins, the tiles and the strip; width from the 2:1
# outline. The tile pitch is rounded up to the tile grid, so the channels
# come out slightly wider than nominal. The control column takes the rest.
set tile_bottom [snap_up [expr {$south_margin + $strip_height}] $tile_grid_y]
set height [snap_up [expr {$tile_bottom + $tile_height + $north_margin}] $row_height]
set width [expr {$aspect * $height}]
set tile_pitch [snap_up [expr {$tile_width + $channel}] $tile_grid_x]
set row_width [expr {($tile_count - 1) * $tile_pitch + $tile_width}]
set tile_left [snap_down [expr {$width - $east_margin - $row_width}] $tile_grid_x]
set column_width [snap_down [expr {$tile_left - $ring_channel}] $site_width]
puts [format "block: %.3f x %.3f um, tiles %.3f x %.3f um at pitch %.3f, channels %.3f, ring channel %.3f, strip %.3f, control column %.3f" \
  $width $height $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}] \
  [expr {$tile_left - $column_width}] [expr {$tile_bottom - $south_margin}] $column_width]
if {$column_width < 20.0} {
  error "control column of $column_width um is too narrow"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $kit/make_tracks.tcl

# TILE ROW
# One row from west to east, all R0, from just under the north margin down
# to the strip.
set index 0
foreach inst $tiles {
  set x [expr {$tile_left + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "tile %s at (%.3f, %.3f) R0" [$inst getName] $x $tile_bottom]
  incr index
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# PLACEMENT BLOCKAGES
# Hard over each tile and over the channels between tiles. The top's cells
# live in the strip, the control column, the channel west of u_tile0 and
# the margins.
proc hard_blockage {block x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  return $blockage
}
foreach inst $tiles {
  set box [$inst getBBox]
  hard_blockage $block [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set east [um [[[lindex $tiles $index] getBBox] xMax]]
  set west [um [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]]
  hard_blockage $block $east $tile_bottom $west [expr {$tile_bottom + $tile_height}]
}

# REGISTER REGIONS
# Inclusive regions: each group's registers stay inside its region, and
# other cells may share it. Combinational cells follow their registers.
set strip_low $south_margin
set strip_high $tile_bottom
set areas [dict create \
  column_low [list [list 0 0 $column_width $column_split]] \
  column_high [list [list 0 $column_split $column_width $height]] \
  east [list [list [expr {$width - $close_width}] $strip_low $width $strip_high]] \
  middle [list [list [expr {($width - $command_width) / 2.0}] $strip_low \
    [expr {($width + $command_width) / 2.0}] $strip_high]]]
foreach entry $regions {
  set name [dict get $entry name]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [dict get $areas [dict get $entry area]] {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern [dict get $entry patterns] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name: no instance matches [dict get $entry patterns]"
  }
  puts "region $name: $members instances"
}

# TILE-FACING PINS
# Each ex_, lsu_ and scan bit of tile t sits straight across the margin or
# the strip from the pin that it joins on u_tile<t>, on the same layer and
# on the block edge that faces that pin. Tile t takes the block bus's bits
# from t times the tile pin's width on.
set tile_widths {}
foreach term [[[lindex $tiles 0] getMaster] getMTerms] {
  if {[regexp {^(\w+)(\[\d+\])?$} [$term getName] -> base]} {
    dict incr tile_widths $base
  }
}
set top_chains [top_scan_chains]
set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^((?:ex|lsu)_\w+|scan_in_i|scan_out_o)\[(\d+)\]$} $name -> base bit]} {
    continue
  }
  if {[string match scan_* $base] && $bit in $top_chains} {
    continue
  }
  set bits_per_tile [dict get $tile_widths $base]
  set tile [lindex $tiles [expr {$bit / $bits_per_tile}]]
  set pin_name [expr {$bits_per_tile == 1 ? $base : "$base\[[expr {$bit % $bits_per_tile}]\]"}]
  set term [[$tile getMaster] findMTerm $pin_name]
  if {$term eq "NULL"} {
    error "$name: no pin $pin_name on $tile_master"
  }
  set pin_box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set layer [[[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer] getName]
  lassign [$tile getLocation] tile_x tile_y
  set x [expr {[um $tile_x] + ([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0}]
  set y [expr {[um [$pin_box yMin]] > $tile_height / 2.0 ? $height : 0.0}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "tile-facing pins: $placed"

# CLOCK AND TEST PINS
# clk_i enters at the middle of the south edge, with the test controls
# beside it, because they fan out along the strip to every tile.
proc edge_track {x} {
  return [expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
}
set middle [edge_track [expr {$width / 2.0}]]
place_pin -pin_name $clock_port -layer $edge_layer -location [list $middle 0] -force_to_die_boundary
set offset 1.0
foreach name $south_middle_ports {
  place_pin -pin_name $name -layer $edge_layer -location [list [edge_track [expr {$middle + $offset}]] 0] \
    -force_to_die_boundary
  set offset [expr {-$offset - ($offset < 0 ? 1.0 : 0.0)}]
}

# WEST PINS
# The sequencer in the middle of the west edge, the AHB port with its
# clock and reset above it, and the core reset and the top's own chains
# low, next to the strip.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {$pattern eq "top_chains"} {
      foreach chain $::top_chains {
        lappend names "scan_in_i\[$chain\]" "scan_out_o\[$chain\]"
      }
      continue
    }
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
foreach region $west_regions {
  set names [port_names [dict get $region ports]]
  set_io_pin_constraint -pin_names $names -region left:[dict get $region low]-[dict get $region high]
}
place_pins -hor_layers $west_layer -ver_layers $edge_layer -min_distance $pin_spacing -min_distance_in_tracks

# Every port must have been placed by one of the rules above.
foreach port [$block getBTerms] {
  if {![llength [$port getBPins]]} {
    error "port [$port getName] is not placed"
  }
}

save_stage floorplan
report_design_area
