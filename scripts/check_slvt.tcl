source scripts/load_layout.tcl

set slvt_limit 35.0

# Spares are unused until an ECO takes them, so they are left out.
set cells {}
set spares 0
foreach inst [logic_cells] {
    if {[info exists spare_prefix] && $spare_prefix ne "" && [string first $spare_prefix [$inst getName]] == 0} {
        incr spares
        continue
    }
    lappend cells $inst
}
if {$spares} { puts "NOTE $spares spare cells left out" }

set counts {}
foreach inst $cells {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        puts "ERROR [$inst getName] is a [[$inst getMaster] getName] of no known threshold"
        exit 2
    }
    dict incr counts $flavour
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "NOTE %d cells: RVT %d, LVT %d, SLVT %d" [llength $cells] \
    {*}[lmap flavour {R L SL} { expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0} }]]
puts [format "FIGURE slvt_cell_pct %.2f" $share]
set misses [expr {$share > $slvt_limit}]
if {$misses} { puts [format "MISS SLVT is %.2f%% of the cells, over %.0f%%" $share $slvt_limit] }
verdict $misses
