set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# Standard cells first (the first sets the units), the SRAM last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEF)
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

# REGISTERS
# Registers keep their names and polarity, so that the equivalence checker
# and the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -include rtl {*}$::env(SYNTH_RTL)
link_design $top

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
read_sdc -read_dir $::env(SIGNOFF_TCL_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
