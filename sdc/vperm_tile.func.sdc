# CORE CLOCK
create_clock -name clk_i -period 943 [get_ports clk_i]
set_clock_uncertainty -setup 30 [get_clocks clk_i]
set_clock_uncertainty -hold 8 [get_clocks clk_i]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en_i]
# Test mode is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode_i]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# The timing views are written without the clock port's driver, because the
# model would otherwise count that buffer into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk_i]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file SRAM has a typical view only, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_i]

# execution lanes, north edge
set_input_delay {*}$outside -max 474 [get_ports ex_*_i]
set_input_delay {*}$outside -min 0 [get_ports ex_*_i]
set_output_delay {*}$outside -max 474 [get_ports ex_*_o]
set_output_delay {*}$outside -min 0 [get_ports ex_*_o]

# load/store unit, south edge
set_input_delay {*}$outside -max 552 [get_ports lsu_*_i]
set_input_delay {*}$outside -min 0 [get_ports lsu_*_i]
set_output_delay {*}$outside -max 552 [get_ports lsu_*_o]
set_output_delay {*}$outside -min 0 [get_ports lsu_*_o]

# ring, west in and east out
set_input_delay {*}$outside -max 566 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 566 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# crossbar and status, south edge
set_input_delay {*}$outside -max 566 [get_ports xbar_*_i]
set_input_delay {*}$outside -min 0 [get_ports xbar_*_i]
set_output_delay {*}$outside -max 566 [get_ports {xbar_*_o sts_*_o}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_*_o sts_*_o}]

# command, south edge
set_input_delay {*}$outside -max 506 [get_ports cmd_*_i]
set_input_delay {*}$outside -min 0 [get_ports cmd_*_i]

# reset and scan, south edge
set_input_delay {*}$outside -max 566 [get_ports {rst_ni scan_in_i* scan_en_i test_mode_i}]
set_input_delay {*}$outside -min 0 [get_ports {rst_ni scan_in_i* scan_en_i test_mode_i}]

# tile number
# The top ties each tile's number to constants, so it never changes after
# power-up. The budget stands for the tie cells and their wires.
set_input_delay {*}$outside -max 100 [get_ports tile_id_i*]
set_input_delay {*}$outside -min 0 [get_ports tile_id_i*]
set_output_delay {*}$outside -max 566 [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0 [get_ports scan_out_o*]
