source flow/common.tcl
source flow/tile/settings.tcl

read_kit_lef
read_kit_liberty SS
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FUNC)
source $kit/setRC.tcl

# CORE SIZE
# Cell area counts each flop at its scan twin's area, because every flop is
# swapped to SDFH right after this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}

# One buffer for every switching port, and growth in proportion to the
# cells. Taps take a share of the core itself.
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ne $clock_port} {
    incr ports
  }
}
set buffer_area [expr {$ports * $port_buffer_area}]
set placed_area [expr {$cell_area * (1.0 + $repair_growth) + $buffer_area + $macro_area}]
set core_area [expr {$placed_area / ($utilization - $tap_share)}]
# The outline is held under the die-area goal. Where the cells would need
# more, the tile is placed denser than its utilization target.
if {$core_area > $die_area_limit} {
  puts [format "core: %.1f um2 needed at the target, held to %.1f um2" $core_area $die_area_limit]
  set core_area $die_area_limit
}
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
while {$width * $height > $die_area_limit} {
  set height [expr {$height - $row_height}]
}
puts [format "core: cells %.1f um2, %d port buffers %.1f um2, macros %.1f um2, placed estimate %.1f um2" \
  $cell_area $ports $buffer_area $macro_area $placed_area]
puts [format "core: %.3f x %.3f um (%.1f um2), %.1f%% expected after placement" \
  $width $height [expr {$width * $height}] [expr {100.0 * ($placed_area / ($width * $height) + $tap_share)}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $kit/make_tracks.tcl

# SRAM GROUP
# Two columns of two banks, below a north region for the lane ports. The
# gather, load/store, crossbar and command logic below the group takes
# most of the tile's cells. The west column is mirrored, so
# that every SRAM's pins face the channel between the columns, which holds
# the arbiter and the read muxes.
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set group_height [expr {2 * $sram_height + $sram_gap}]
set group_bottom [expr {floor(($height - $north_region - $group_height) / $sram_grid) * $sram_grid}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set places [list \
  [list 0.0 $group_bottom MY] \
  [list [expr {$width - $sram_width}] $group_bottom R0] \
  [list 0.0 [expr {$group_bottom + $sram_height + $sram_gap}] MY] \
  [list [expr {$width - $sram_width}] [expr {$group_bottom + $sram_height + $sram_gap}] R0]]
foreach inst $srams place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "sram %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_pin_halo -halo_width_y $sram_halo

# RING PINS
# Each ring output bit leaves the east edge at the height at which the same
# bit enters on the west edge, low in the tile, so the hop crosses the
# channel straight. Data pins go bit by bit, the eight lanes of one bit
# together, because every slot selects that bit from one of the lanes. In
# lane order, each slot's select spanned all eight lanes' heights, and the
# gather's wires ran mostly upright on the two vertical layers.
set ring_in {}
set ring_out {}
foreach field {data seg last valid} {
  foreach {list direction suffix} {ring_in in i ring_out out o} {
    set ports [get_ports -quiet ring_${direction}_${field}_${suffix}*]
    set names [lsort -dictionary [lmap port $ports {get_name $port}]]
    if {$field eq "data"} {
      set keyed {}
      foreach name $names {
        regexp {\[(\d+)\]} $name -> index
        lappend keyed [list [expr {$index % $ring_lane_width}] [expr {$index / $ring_lane_width}] $name]
      }
      set names [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    }
    lappend $list {*}$names
  }
}
if {[llength $ring_in] != [llength $ring_out] || ![llength $ring_in]} {
  error "ring ports: [llength $ring_in] in, [llength $ring_out] out"
}
set track_offset 0.012
set track_pitch 0.048
foreach in_name $ring_in out_name $ring_out index [lsearch -all $ring_in *] {
  set y [expr {$ring_pin_start + $index * $ring_pin_pitch}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $in_name -layer $ring_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_name -layer $ring_pin_layer -location [list $width $y] -force_to_die_boundary
}
puts [format "ring pins: %d a side, from %.3f to %.3f um" [llength $ring_in] $ring_pin_start $y]

# STRAP CLEARANCE
# Stretches of the north and south edges under each M5 strap pair of the
# grid to come, which no M5 pin may take.
set strap_stretches {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set begin [expr {max(0.0, $x - $strap_pin_clearance)}]
  set end [expr {min($width, $x + 2 * $strap_width + $strap_spacing + $strap_pin_clearance)}]
  lappend strap_stretches [list $begin $end]
}

# CLOCK PIN
set x_pitch 0.048
set x_offset 0.012
set clock_x [expr {$x_offset + round(($width / 2.0 - $x_offset) / $x_pitch) * $x_pitch}]
foreach stretch $strap_stretches {
  lassign $stretch begin end
  if {$clock_x > $begin - $x_pitch && $clock_x < $end + $x_pitch} {
    set clock_x [expr {$x_offset + ceil(($end + $x_pitch - $x_offset) / $x_pitch) * $x_pitch}]
  }
}
place_pin -pin_name $clock_port -layer $edge_pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

# OTHER PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:*
set_io_pin_constraint -pin_names [port_names $south_west_ports] -region bottom:0-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names [port_names $south_east_ports] -region bottom:[expr {$middle + 1.0}]-$width
set excluded {}
foreach stretch $strap_stretches {
  lassign $stretch begin end
  lappend excluded -exclude [format "top:%.3f-%.3f" $begin $end] -exclude [format "bottom:%.3f-%.3f" $begin $end]
}
lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]]
place_pins -hor_layers $edge_pin_layer_horizontal -ver_layers $edge_pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks {*}$excluded

save_stage floorplan
report_design_area
