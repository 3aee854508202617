source flow/common.tcl
source flow/top/settings.tcl
read_kit_lef
read_lef $::env(TILE_VIEWS)/$tile_master.lef
read_def $::env(STAGE_IN)

# Cells, tiles and pins only: the signal wires are not routed yet, and the
# power grid would hide the cells.
save_image -resolution 0.25 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
