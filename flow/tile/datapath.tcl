# GATHER DATAPATH
# The slot data and ring registers are laid out bit by bit: the registers
# of one bit (24 slots and 8 ring lanes) share a row band next to that bit's
# ring pins, and each slot or lane has a column. Every slot's 8:1 select and
# the write-back select of one bit then run along a row. They are held in
# place through global placement and legalized with the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set slots {}
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_gather\.g_slot\[(\d+)\]\.u_slot\.data_q\[(\d+)\]} $name -> slot bit]} {
    lappend slots [list $inst $slot $bit]
  } elseif {[regexp {^u_gather\.g_ring_lane\[(\d+)\]\.data_q\[(\d+)\]} $name -> lane bit]} {
    lappend lanes [list $inst $lane $bit]
  }
}
set slot_count [expr {[tcl::mathfunc::max {*}[lmap entry $slots {lindex $entry 1}]] + 1}]
set lane_count [expr {[tcl::mathfunc::max {*}[lmap entry $lanes {lindex $entry 1}]] + 1}]

# Every fourth column holds a ring lane, the others the slots in order.
set columns [expr {$slot_count + $lane_count}]
set column_width [expr {$core_width / $columns}]
set lane_step [expr {$columns / $lane_count}]
proc datapath_place {inst column bit} {
  set x [expr {floor(($column + 0.5) * $::column_width / $::site_width) * $::site_width}]
  set y [expr {$::ring_pin_start + ($bit + 0.5) * $::lane_count * $::ring_pin_pitch}]
  set y [expr {floor($y / $::row_height) * $::row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
foreach entry $lanes {
  lassign $entry inst lane bit
  datapath_place $inst [expr {$lane * $lane_step + $lane_step - 1}] $bit
}
foreach entry $slots {
  lassign $entry inst slot bit
  datapath_place $inst [expr {$slot + $slot / ($lane_step - 1)}] $bit
}
set datapath_cells [concat [lmap entry $slots {lindex $entry 0}] [lmap entry $lanes {lindex $entry 0}]]
puts "gather datapath: [llength $slots] slot and [llength $lanes] ring registers in $columns columns"
