source flow/common.tcl
source flow/top/settings.tcl
source flow/stage_report.tcl
source flow/top/tile_clock.tcl
load_top_stage {SS FF}
release_regions

# CLOCK TREES
# clk_i runs from the middle of the south edge along the strip to the
# tiles' clock pins and the top's registers; hclk_i stays in the control
# column with the AHB port. Each tile's clock pin is a sink whose insertion
# delay is read from its timing model, so the tree drives the tile pins
# early by about that much. The lag buffers below then bring the tiles'
# registers level with the top's, so that the block's registers share one
# mean arrival in the top's own timing and in flat timing alike.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# TILE BALANCE
set balance [level_tile_clocks -placement]

# The tiles' latency includes their own insertion delay from the models,
# so it compares directly with the top's registers.
with_output_to_variable latency {
  report_clock_latency -include_internal_latency -clock clk
  report_clock_latency -include_internal_latency -clock hclk
}
foreach inst [get_cells -filter "ref_name == $tile_master" *] {
  set pin [get_pins [get_name $inst]/clk_i]
  append latency [format "%s/clk_i arrival %.1f to %.1f ps\n" [get_name $inst] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set file [open $::env(STAGE_OUT)/clock_latency.rpt w]
puts $file $latency
puts $file $balance
close $file
puts $latency
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths run from QN to SI, which functional mode does not time. In
# the flow's session the test enable is left free, because a clock gate
# whose test enable is held at 1 passes no edge in the timer, and the
# registers behind it would get no hold repair.
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports test_mode_i]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(SDC_FUNC)
# The shift constraints gave the resets an input delay, which the
# functional ones leave out because the resets are asynchronous.
unset_input_delay -clock clk [get_ports {rst_ni hresetn_i}]

detailed_placement
check_placement
estimate_parasitics -placement
stage_report cts

save_stage cts
