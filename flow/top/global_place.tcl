source flow/common.tcl
source flow/top/settings.tcl
load_top_stage SS

# The pins are placed by now. -skip_io would also turn off the placer's
# timing and routability aims.
global_placement -timing_driven -density $place_density

source flow/top/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT)/$design.v

source flow/stage_checks.tcl
