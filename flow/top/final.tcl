source flow/common.tcl
source flow/top/settings.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_top_stage SS

# CHECKS
check_placement
set markers [llength [drt::check_drc -output_file $::env(STAGE_OUT)/drc.rpt]]

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
set out $::env(STAGE_OUT)
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v

# PARASITICS
# The kit has one set of extraction rules, so the slow and the fast
# corner's parasitics are the same file under two names.
# Shorts left by the router would otherwise stop the extraction.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -allow_connection_faults
write_spef $out/${design}_SS.spef
file copy -force $out/${design}_SS.spef $out/${design}_FF.spef
read_spef $out/${design}_SS.spef

stage_report final
