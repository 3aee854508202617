# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk_i]
create_clock -name hclk -period 10000 [get_ports hclk_i]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en_i]
# Test mode holds the synchronized resets released and the clock gates open
# while the chains shift.
set_case_analysis 1 [get_ports test_mode_i]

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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fabric domain: AHB-Lite and the fabric chain (the last), west edge
set fabric_chain [expr {[llength [get_ports {scan_in_i[*]}]] - 1}]
set fabric_inputs [get_ports "ahb_*_i scan_in_i\[$fabric_chain\]"]
set fabric_outputs [get_ports "ahb_*_o scan_out_o\[$fabric_chain\]"]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# core domain: every other port
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $fabric_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $fabric_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CLOCK CROSSINGS
# The functional crossings stay bounded in this mode as in func, by one
# core period of data delay and no hold check between the unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
