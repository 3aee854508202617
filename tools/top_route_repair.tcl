# laypnr's repair on extracted parasitics after detailed routing, with
# both corners loaded, so that hold is repaired at FF.
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::kit/rcx_patterns.rules]
