source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints leave out the clock port's
# driver, which the model would otherwise add to every arc.
set view $::env(VIEW)
set corner [expr {$view eq "lef" ? "SS" : $view}]
set ::timing_model_view 1
set ::clock_tree_built 1
load_stage $corner
read_spef $::env(SPEF_DIR)/${design}_$corner.spef

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$design.lef
} else {
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_OUT)/${design}_$corner.lib

  # The model carries the earliest and latest register's clock latency,
  # while port budgets count from the mean. The top balances its tree
  # against this figure.
  set file [open $::env(STAGE_OUT)/${design}_${corner}_clock.txt w]
  puts $file [format "clk_i mean %.2f" [mean_clock_arrival clk_i]]
  close $file
}
