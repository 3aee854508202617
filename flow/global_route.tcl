source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
load_stage {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# GLOBAL ROUTE
# The router writes a congestion report only where edges overflow, so an
# earlier run's reports go first.
file delete -force $::env(STAGE_OUT)/congestion.rpt $::env(STAGE_OUT)/congestion_repaired.rpt
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is counted from the report rather than stopping the stage, so
# that a few edges at a macro's pins can be judged against the map.
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)/congestion_repaired.rpt

check_placement
estimate_parasitics -global_routing
source flow/stage_report.tcl
stage_report global_route
set overflow 0
foreach file [glob -nocomplain $::env(STAGE_OUT)/congestion_repaired.rpt] {
  set report [open $file]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
set summary [open $::env(STAGE_OUT)/summary.txt a]
puts $summary "overflow_edges $overflow"
close $summary
puts "global route: $overflow gcell edges over capacity"

save_stage global_route
