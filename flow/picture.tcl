source flow/common.tcl
read_kit_lef
read_def $::env(STAGE_IN)

# Cells, macros and pins only, without the supply grid and the row rails.
save_image -resolution 0.16 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
