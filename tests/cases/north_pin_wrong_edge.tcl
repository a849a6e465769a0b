# The north-edge derivative's floorplan with one DFI pin of channel 1 moved
# from the north edge to the east edge, beside the keep-out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set bterm [$block findBTerm {dfi1_address_p0[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M4]
set y [expr {[$die yMax] - 40 * $dbu}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 84}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$bpin setPlacementStatus PLACED
