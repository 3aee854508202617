source flow/common.tcl
source flow/top/settings.tcl
load_top_stage SS

# The pins are placed by now. -skip_io would also turn off the placer's
# timing and routability aims.
global_placement -timing_driven -density $place_density

# CROSSBAR PLACE
# The crossbar is left to the placer, and its registers must centre where
# its eight legs are shortest: at the mean of the tiles' xbar_ pins.
set block [ord::get_db_block]
set leg_xs {}
set crossbar_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    foreach pin [$inst getITerms] {
      if {[string match xbar_* [[$pin getMTerm] getName]]} {
        lassign [$pin getAvgXY] found x y
        lappend leg_xs [ord::dbu_to_microns $x]
      }
    }
  } elseif {[string match $crossbar_cells [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend crossbar_xs [ord::dbu_to_microns $x]
  }
}
set legs_x [expr {[tcl::mathop::+ {*}$leg_xs] / [llength $leg_xs]}]
set crossbar_x [lindex [lsort -real $crossbar_xs] [expr {[llength $crossbar_xs] / 2}]]
puts [format "crossbar: %d registers centred at x %.1f, legs' centre at x %.1f" [llength $crossbar_xs] $crossbar_x $legs_x]
if {abs($crossbar_x - $legs_x) > $crossbar_tolerance} {
  error [format "the crossbar's registers centre %.1f um from its legs' centre, more than %.1f" \
    [expr {abs($crossbar_x - $legs_x)}] $crossbar_tolerance]
}

source flow/top/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT)/$design.v

source flow/stage_checks.tcl
