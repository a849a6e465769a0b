source flow/settings.tcl
load_stage 3_scan
release_scan_enable
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The strip of rows between the stream ports' edge (port_strip_edge) and the
# macros draws the FIFO, queue and mismatch logic towards the pins, away from
# the macros' pin edge. While the cells spread, a partial blockage keeps the
# strip for the port buffers and the stream registers. It goes again before
# legalization, since taps and endcaps lie under it.
set core [$block getCoreArea]
switch $port_strip_edge {
    west {
        set column_x [$core xMax]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { set column_x [expr {min($column_x, [[$inst getBBox] xMin])}] }
        }
        set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
            [expr {$column_x - round($macro_halo * $dbu)}] [$core yMax]]
    }
    south {
        set band_y [$core yMax]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { set band_y [expr {min($band_y, [[$inst getBBox] yMin])}] }
        }
        set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
            [$core xMax] [expr {$band_y - round($macro_halo * $dbu)}]]
    }
    default { error "no port strip on the $port_strip_edge edge" }
}
$strip setMaxDensity 10

# The rows behind a macro of back_strip_macros, from its back edge to the core
# edge and as tall as the macro with its halo, are held the same way.
set halo [expr {round($macro_halo * $dbu)}]
set back_strips {}
foreach name $back_strip_macros {
    set box [[$block findInst $name] getBBox]
    if {[dict get $macro_faces $name] eq "east"} {
        set back [odb::dbBlockage_create $block [$core xMin] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        set back [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] \
            [$core xMax] [expr {[$box yMax] + $halo}]]
    }
    $back setMaxDensity 10
    lappend back_strips $back
}

# Pins and macros are fixed by the floorplan.
global_placement -timing_driven -routability_driven -density $placement_density

odb::dbBlockage_destroy $strip
foreach back $back_strips { odb::dbBlockage_destroy $back }
save_stage 4_global_place
