# CLOCKS
create_clock -name clk -period 943 [get_ports clk_i]
create_clock -name hclk -period 2000 [get_ports hclk_i]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en_i]
# Test mode is off in functional mode, so the synchronized resets and the
# clock gates follow the design.
set_case_analysis 0 [get_ports test_mode_i]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# The block's timing views are written without the clock ports' driver,
# because the model would otherwise count that buffer into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_i hclk_i}]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
# The SRAMs' 10% sits inside the tiles' own timing views.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# sequencer, west edge
set_input_delay {*}$core -max 613 [get_ports seq_*_i]
set_input_delay {*}$core -min 0 [get_ports seq_*_i]
set_output_delay {*}$core -max 613 [get_ports seq_*_o]
set_output_delay {*}$core -min 0 [get_ports seq_*_o]

# execution lanes, north edge
set_input_delay {*}$core -max 424 [get_ports ex_*_i]
set_input_delay {*}$core -min 0 [get_ports ex_*_i]
set_output_delay {*}$core -max 424 [get_ports ex_*_o]
set_output_delay {*}$core -min 0 [get_ports ex_*_o]

# load/store unit, south edge
set_input_delay {*}$core -max 472 [get_ports lsu_*_i]
set_input_delay {*}$core -min 0 [get_ports lsu_*_i]
set_output_delay {*}$core -max 472 [get_ports lsu_*_o]
set_output_delay {*}$core -min 0 [get_ports lsu_*_o]

# AHB-Lite, west edge
set_input_delay {*}$fabric -max 800 [get_ports ahb_*_i]
set_input_delay {*}$fabric -min 0 [get_ports ahb_*_i]
set_output_delay {*}$fabric -max 800 [get_ports ahb_*_o]
set_output_delay {*}$fabric -min 0 [get_ports ahb_*_o]

# scan, south edge under the tiles and west edge
# The chains carry no functional data, but their last stages drive the
# outputs in this mode too. The scan ports therefore keep half of their
# clock's period outside, so that every endpoint is timed. The last chain
# is the fabric domain's, every other one the core's.
set fabric_chain [expr {[llength [get_ports {scan_in_i[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in_i\[$chain\]"
  lappend core_scan_out "scan_out_o\[$chain\]"
}
set_input_delay {*}$core -max 472 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 472 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports "scan_in_i\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in_i\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 1000 [get_ports "scan_out_o\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out_o\[$fabric_chain\]"]

# CLOCK CROSSINGS
# The AHB crossing holds request, acknowledge, address and data stable for
# two synchronizer cycles, so each path between the clocks is bounded by one
# core period of data delay instead of being timed by the unrelated edges.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so their wires get the crossing's bound and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_ni hresetn_i}]
set_false_path -hold -from [get_ports {rst_ni hresetn_i}]
