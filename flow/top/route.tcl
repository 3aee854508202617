source flow/common.tcl
source flow/top/settings.tcl
load_top_stage {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# DETAILED ROUTE
# Signals stay on M1 to M7. M8 and M9 hold only the supply straps.
set bottom [lindex [split $signal_layers -] 0]
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top_signal_layer -verbose 1
set markers [detailed_route_num_drvs]
puts "detailed route: $markers markers"

set file [open $::env(STAGE_OUT)/summary.txt w]
puts $file "drc_markers $markers"
close $file

save_stage route
