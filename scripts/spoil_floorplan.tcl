source flow/common.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

set pin [lindex [[$block findBTerm "ring_out_data_o\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set y0 [expr {[$box yMin] + [ord::microns_to_dbu 0.96]}]
set y1 [expr {[$box yMax] + [ord::microns_to_dbu 0.96]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1

write_db $::env(STAGE_OUT)/spoiled.odb
