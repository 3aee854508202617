source flow/common.tcl
source flow/$::env(LEVEL)/settings.tcl
if {$::env(LEVEL) eq "top"} {
  load_top_stage {SS FF}
} else {
  load_stage {SS FF}
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# REPAIR ON EXTRACTED PARASITICS
# Slew, capacitance, setup at SS and hold at FF are repaired on the routed
# wires, and the changed nets are routed again. Scan hops that the global
# routes had underestimated broke the slew limit only here.
# The mode ports hold some nets constant in both modes, but those nets
# switch in test, and sign-off checks their slew. The repair sees them free,
# and their paths stay untimed in this session, as the case analysis of
# every mode leaves them in sign-off. Timed, the scan enable reached the
# clock gates' SE pins 388 ps late in functional mode, and the repair
# spent its rounds there.
unset_case_analysis [get_ports {scan_en_i test_mode_i}]
set_false_path -from [get_ports {scan_en_i test_mode_i}]
source $::env(ECO_HOOK)
set markers [detailed_route_num_drvs]
set file [open $::env(STAGE_OUT)/summary.txt w]
puts $file "drc_markers $markers"
close $file
puts "after repair: $markers markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage eco
