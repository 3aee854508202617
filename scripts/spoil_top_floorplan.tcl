source flow/common.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# A turned tile, and an execution-lane pin moved to the west edge.
set tile [$block findInst u_tile3]
$tile setPlacementStatus PLACED
$tile setOrient MY
$tile setPlacementStatus FIRM

set pin [lindex [[$block findBTerm "ex_wr_data_i\[500\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
set layer [[ord::get_db_tech] findLayer M4]
set y [ord::microns_to_dbu 150.012]
odb::dbBox_create $pin $layer 0 [expr {$y - 12}] 84 [expr {$y + 12}]

write_db $::env(STAGE_OUT)/spoiled.odb
