# A floorplan whose rows were not cut at the keep-out: the lowest row runs
# the full core width and a tap lands inside the keep-out, as when taps go in
# before the cut.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] 0]
set site [$row getSite]
set sites [expr {[$core dx] / [$site getWidth]}]
set origin [$row getOrigin]
odb::dbRow_destroy $row
odb::dbRow_create $block uncut_row $site [$core xMin] [lindex $origin 1] R0 HORIZONTAL $sites [$site getWidth]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] uncut_tap]
$tap setLocation [expr {[$core xMax] - 10 * $dbu}] [lindex $origin 1]
$tap setPlacementStatus PLACED
