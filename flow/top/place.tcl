source flow/common.tcl
source flow/top/settings.tcl
source flow/risk_paths.tcl
load_top_stage SS

# REPAIR AND LEGALIZE
# Every switching port gets its own buffer, which sign-off asks for.
buffer_ports -inputs -outputs

# RING FEED
source flow/top/ring_feed.tcl

# The port buffers and the ring feed's last repeaters that stand in a
# region join its group. Legalization would push them out of it: the seq_
# port buffers ended 38 um from their ports, and the climbs piled up at the
# column's east edge.
join_regions

estimate_parasitics -placement
repair_design
detailed_placement

# HELD PORTS
source flow/top/held_nets.tcl

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
set report $::env(STAGE_OUT)/timing.rpt
set summary [open $::env(STAGE_OUT)/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary [report_risk_paths $risk_paths $::env(STAGE_OUT)/risk_paths.rpt]
close $summary
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $report w]
puts $file $text
close $file
report_worst_slack -max
report_tns
report_design_area

save_stage place
write_verilog -remove_cells [list $tap_master] $::env(STAGE_OUT)/$design.v

set cells_legal 1
source flow/stage_checks.tcl
