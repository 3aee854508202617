source flow/common.tcl
source flow/top/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints leave out the clock ports'
# driver, which the model would otherwise add to every arc.
set view $::env(VIEW)
set corner [expr {$view eq "lef" ? "SS" : $view}]
set ::timing_model_view 1
set ::clock_tree_built 1
load_top_stage $corner
read_spef $::env(SPEF_DIR)/${design}_$corner.spef

if {$view eq "lef"} {
  set supply_lef $::env(STAGE_OUT)/$design.lef
  write_abstract_lef -bloat_occupied_layers $supply_lef
  source scripts/add_supply_pins.tcl
} else {
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_OUT)/${design}_$corner.lib
}
