# The north-edge derivative's layout with one standard cell moved into the
# northeast keep-out and an M3 shape of the supply net drawn inside it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {[$die xMax] - 15 * $dbu}]
set y [expr {[$die yMax] - 15 * $dbu}]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
        break
    }
}
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x - 500}] [expr {$y - 5000}] [expr {$x - 428}] [expr {$y + 5000}] STRIPE
