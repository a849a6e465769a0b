# MACROS OF THE RELEASE LAYOUT
# Sourced by flow/floorplan.tcl, with macros, core_x0 to core_y1 and the
# settings at hand.
# Every macro has its pins on the west edge (M4) and is mirrored (MY), so
# that the pins face east, towards its logic. The ingest FIFO and the
# mismatch FIFO stand at the west, beside their streams, under and over the
# queue macros. Each channel band carries its queue macro at the west and
# its pattern macro at mid-width, flush with the north (channel 0) or the
# south (channel 1) edge.
set queue_height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set ingest {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set north [string match *u_ch0* [$inst getName]]
    switch [$master getName] {
        fakeregfile_128x64 {
            set x [expr {$core_x0 + $macro_edge_gap}]
            set y [expr {$north ? $core_y1 - $height : $core_y0}]
        }
        fakeram_256x64 {
            set x [expr {$core_x0 + 0.5 * ($core_x1 - $core_x0)}]
            set y [expr {$north ? $core_y1 - $height : $core_y0}]
        }
        fakeregfile_64x64 {
            lappend ingest $inst
            continue
        }
        fakeregfile_32x46 {
            set x [expr {$core_x0 + $macro_edge_gap}]
            set y [expr {$core_y0 + $queue_height + 2 * $macro_halo}]
        }
        default { error "no place for macro [$inst getName] ([$master getName])" }
    }
    dict set macro_place [$inst getName] [list $x $y $height]
}

# Ingest macros stack down the west column from under the channel 0 queue.
set top [expr {$core_y1 - $queue_height - 2 * $macro_halo}]
foreach inst $ingest {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    dict set macro_place [$inst getName] [list [expr {$core_x0 + $macro_edge_gap}] [expr {$top - $height}] $height]
    set top [expr {$top - $height - 2 * $macro_halo}]
}
foreach inst $macros { dict set macro_orient [$inst getName] MY }
