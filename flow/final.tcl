source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
load_stage SS

# CHECKS
check_placement

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
set out $::env(STAGE_OUT)
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v

# PARASITICS
# The kit has one set of extraction rules, so the parasitics of every
# corner are the same file under three names. Shorts that the
# router left are extracted as they stand rather than stopping the stage,
# and the ECO stage's marker count says how many there are.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -allow_connection_faults
write_spef $out/${design}_SS.spef
file copy -force $out/${design}_SS.spef $out/${design}_FF.spef
file copy -force $out/${design}_SS.spef $out/${design}_TT.spef
read_spef $out/${design}_SS.spef

source flow/stage_report.tcl
stage_report final
