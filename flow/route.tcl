source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
load_stage SS

# DETAILED ROUTE
# A second call starts from the wires of the first and clears what the
# first left where its count had stopped falling.
set bottom [lindex [split $signal_layers -] 0]
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top_signal_layer -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"
if {$markers > 0} {
  detailed_route -output_drc $::env(STAGE_OUT)/route_drc_again.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top_signal_layer -verbose 1
  set markers [detailed_route_num_drvs]
  puts "detailed route again: $markers markers"
}
set file [open $::env(STAGE_OUT)/summary.txt w]
puts $file "drc_markers $markers"
close $file

save_stage route
