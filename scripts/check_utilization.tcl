source scripts/load_layout.tcl

# REQUIRED FIGURE
# The specification's 53% at the floorplan, within half a point. The
# utilization setting must hold it too, so that a settings file cannot move
# the target.
set required_utilization 0.53
set target [expr {100.0 * $required_utilization}]
set misses 0
if {abs($utilization - $required_utilization) > 1e-6} {
    puts [format "MISS setting utilization %.1f%% departs from the required %.0f%%" [expr {100 * $utilization}] $target]
    incr misses
}

# KEEP-OUT
# The hard placement blockage in the die's corner that the settings name
# (keepout_corner: southeast, or northeast).
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] < [$die xMax]} continue
    if {($keepout_corner eq "southeast" && [$box yMin] <= [$die yMin]) || ($keepout_corner eq "northeast" && [$box yMax] >= [$die yMax])} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    puts "ERROR no hard placement blockage at the $keepout_corner corner"
    exit 2
}
# The core is the extent of the rows.
set rows [$block getRows]
if {![llength $rows]} {
    puts "ERROR no rows"
    exit 2
}
set box [[lindex $rows 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set overlap_x [expr {max(0, min($core_x1, [$keepout xMax]) - max($core_x0, [$keepout xMin]))}]
set overlap_y [expr {max(0, min($core_y1, [$keepout yMax]) - max($core_y0, [$keepout yMin]))}]
set free [expr {(double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - double($overlap_x) * $overlap_y) / ($dbu * $dbu)}]

# CELL AREA
# Before the scan swap each flop counts at its scan twin's area, as the
# outline was sized.
set swapped 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { set swapped 1; break }
}
set used 0.0
foreach inst [concat [logic_cells] [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {!$swapped && [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set area [master_area $twin] }
    }
    set used [expr {$used + $area}]
}
set percent [expr {100.0 * $used / $free}]
puts [format "NOTE %.1f um2 of cells and macros in %.1f um2 of core outside the keep-out (%s)" \
    $used $free [expr {$swapped ? "scan flops placed" : "flops at scan area"}]]
puts [format "FIGURE utilization_pct %.2f" $percent]
if {abs($percent - $target) > 0.5} {
    puts [format "MISS utilization %.2f%% is not at %.0f%%" $percent $target]
    incr misses
}
verdict $misses
