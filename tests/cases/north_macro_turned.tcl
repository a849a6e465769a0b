# The north-edge derivative's layout with channel 0's queue macro turned in
# place (MY for R0), so that its pins face the ingest macro and away from
# its logic.
set inst [[ord::get_db_block] findInst u_ch0.u_queue.u_rf.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM
