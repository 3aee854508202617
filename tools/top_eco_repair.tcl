# laypnr's repair on extracted parasitics after detailed routing, with
# both corners loaded, so that hold is repaired at FF.
# The top's cells fill about a tenth of its rows, so area is cheap there:
# at the default ratio the second round was undone for too little gain
# with setup 73 ps short (RSZ-9933, RCX-0912 in the route log).
set_opt_config -area_per_period 20
# -case_ports lets repair_design buffer scan_en_i and test_mode_i, which the
# functional constraints hold constant: sign-off read 0.335 ns of slew at
# u_tile4/scan_en_i against 0.292 (run S4). On layout P18 the sign-off
# extraction read setup up to 12.9 ps worse than the flow's at one endpoint
# (4.2 ps at the 99th percentile of 2,259, make extraction-gap), hence the
# setup margin of 13 ps. With -case_ports the
# second round was undone for too little gain at -4.5 ps (RCX-0912), so
# every round that gains is kept.
# Flat timing at FF read the seq_ inputs' hold 16.6 ps worse than this
# session does (P20: -2.8 ps flat, +13.8 ps here), because the tiles'
# registers come a little earlier at FF than at SS, where the tree is
# balanced, and pull the flat mean earlier. Hence 20 ps of hold margin.
repair_routed_timing -rounds 3 -all_gains -setup_margin 13 -hold_margin 20 \
  -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] \
  -design_args {-case_ports -slew_margin 10}

detailed_route -check_only -output_drc $::env(STAGE_OUT)/repair_drc.rpt
if {[detailed_route_num_drvs] > 0} {
  finish_route
  detailed_route -check_only -output_drc $::env(STAGE_OUT)/repair_drc.rpt
}
