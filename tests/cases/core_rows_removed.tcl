# An outline 40 rows too short: the top rows of the core are gone.
set rows [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} [[ord::get_db_block] getRows]]
set top [[lindex $rows 0] getBBox]
set cut [expr {[$top yMax] - 40 * [$top dy]}]
foreach row $rows {
    if {[[$row getBBox] yMax] > $cut} { odb::dbRow_destroy $row }
}
