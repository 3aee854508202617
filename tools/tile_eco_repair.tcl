# The router's repair on extracted parasitics, with SS and FF loaded, so
# that setup is repaired at SS and hold at FF. The repair routes the nets
# that it changed. Markers that are left after it are mended in place.
# -case_ports lets repair_design buffer the nets of the mode ports, which
# the functional constraints hold constant; sign-off's slew check reads
# them too (test_mode_i reached 344 ps in run R21). The slew margin covers
# sign-off's own extraction.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 5 -all_gains -setup_margin 10 -hold_margin 5 \
  -extract_args [list -ext_model_file $::kit/rcx_patterns.rules] \
  -design_args {-case_ports -slew_margin 10}

detailed_route -check_only -output_drc $::env(STAGE_OUT)/repair_drc.rpt
if {[detailed_route_num_drvs] > 0} {
  finish_route
  detailed_route -check_only -output_drc $::env(STAGE_OUT)/repair_drc.rpt
}
