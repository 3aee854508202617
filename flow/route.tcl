source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
load_stage SS

# DETAILED ROUTE
set bottom [lindex [split $signal_layers -] 0]
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top_signal_layer -verbose 1
set markers [detailed_route_num_drvs]
set file [open $::env(STAGE_OUT)/summary.txt w]
puts $file "drc_markers $markers"
close $file
puts "detailed route: $markers markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage route
