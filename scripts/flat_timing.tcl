# Flat timing of the block with the tiles' own netlists and parasitics in
# place of their models. One corner and one mode a session.
source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(FLAT_OUT)
set tile_master vperm_tile
set failures {}

# NETLISTS
read_kit_liberty $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC)

# PARASITICS
# The top's SPEF covers its own nets, and each tile's covers the nets inside
# that tile under its instance name.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  lappend failures "top parasitics not read: $message"
}
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tiles] != 8} {
  lappend failures "found [llength $tiles] instances of $tile_master, not 8"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_name $tile] $::env(TILE_SPEF)} message]} {
    lappend failures "parasitics of [get_name $tile] not read: $message"
  }
}
# A driver without parasitics counts only if its net has a load. Unused
# outputs, such as an adder's carry, have no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)(\nFound|$)} $annotation -> listed names]} {
  lappend failures "no count of unannotated drivers in the annotation report"
} else {
  set unannotated 0
  foreach name [split [string trim $names] \n] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    lappend failures "$unannotated drivers with loads have no parasitics"
  }
}

# REPORTS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1
}
set file [open $out/${mode}_$corner.rpt w]
puts $file $annotation
puts $file $paths
close $file
set line [format "flat %s %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f), clk mean arrival %.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns [mean_clock_arrival clk]]
puts $line
if {$setup < 0} {
  lappend failures "setup misses by [format %.1f [expr {-$setup}]] ps"
}
if {$hold < 0} {
  lappend failures "hold misses by [format %.1f [expr {-$hold}]] ps"
}

foreach failure $failures {
  puts "FAIL: flat $mode $corner: $failure"
}
set file [open $out/${mode}_$corner.txt w]
puts $file $line
foreach failure $failures {
  puts $file "FAIL: $failure"
}
close $file
if {[llength $failures]} {
  error "flat timing $mode $corner: [llength $failures] failures"
}
