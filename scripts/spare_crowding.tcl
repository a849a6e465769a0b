# Cell density where the spares could crowd timing-critical logic: the issue
# loop of each channel (scheduler, bank and rank trackers) and the DFI
# corner (the DFI command port registers of both channels, those of the
# spread limit). Each box holds the
# middle 90% of its cells in x and in y; the density is the area of the
# logic cells whose centre lies in the box over the box's free area (macros
# and their halo taken out). Spare cells are counted, and their share of the
# box's area is printed too. The boxes are found by query on CHECK_DEF, so
# two layouts of the same netlist give boxes of their own.
# Usage: CHECK_DEF=X.def openroad -exit scripts/spare_crowding.tcl
source scripts/load_layout.tcl

set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set errors 0

proc um {value} { expr {double($value) / $::dbu} }
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    lindex $sorted $index
}

set cells [logic_cells]
set regions [dict create \
    ch0_issue_loop {u_ch0.u_sched* u_ch0.u_banks* u_ch0.u_ranks*} \
    ch1_issue_loop {u_ch1.u_sched* u_ch1.u_banks* u_ch1.u_ranks*} \
    dfi_corner {u_ch?.dfi_*}]

# Centre and area of every logic cell, once.
set centres {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set name [$inst getName]
    lappend centres [list $name $x $y [master_area [$inst getMaster]] [string match "$spare_prefix*" $name]]
}

# Macros with the floorplan's halo.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

dict for {region patterns} $regions {
    set xs {}
    set ys {}
    foreach item $centres {
        lassign $item name x y
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] < 20} {
        puts "ERROR region $region: [llength $xs] cells match $patterns"
        incr errors
        continue
    }
    set x0 [quantile $xs 0.05]
    set x1 [quantile $xs 0.95]
    set y0 [quantile $ys 0.05]
    set y1 [quantile $ys 0.95]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        set w [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set h [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$w > 0 && $h > 0} { set area [expr {$area - $w * $h}] }
    }
    set used 0.0
    set spare 0.0
    set spare_count 0
    foreach item $centres {
        lassign $item name x y cell_area is_spare
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set used [expr {$used + $cell_area}]
        if {$is_spare} {
            set spare [expr {$spare + $cell_area}]
            incr spare_count
        }
    }
    puts [format "REGION %-15s box %7.2f %7.2f %7.2f %7.2f um, free %8.1f um2, %d region cells" \
        $region $x0 $y0 $x1 $y1 $area [llength $xs]]
    puts [format "FIGURE %s_density_pct %.1f" $region [expr {100.0 * $used / $area}]]
    puts [format "FIGURE %s_spare_cells %d" $region $spare_count]
    puts [format "FIGURE %s_spare_pct %.2f" $region [expr {100.0 * $spare / $area}]]
}
if {$errors} {
    puts "FAIL ($errors errors)"
    exit 1
}
puts "PASS"
