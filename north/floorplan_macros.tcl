# MACROS OF THE NORTH-EDGE DERIVATIVE
# Sourced by flow/floorplan.tcl, with macros, core_x0 to core_y1 and the
# settings at hand. Every macro has its pins on its west edge (M4), so R0
# faces them west and MY east (macro_faces). The derivation is in
# doc/floorplan_north.rst.
#
# Data flows from the south edge to the north edge, in two channel columns
# that meet at column_split. The five FIFO macros stand in one band
# macro_edge_gap above the south core edge, which leaves 14 um of rows for
# the stream ports' buffers and registers: the mismatch FIFO at the west,
# under m_axis_*, and the two ingest macros about the split, facing each
# other across a channel for the unpacker, each with its channel's queue
# macro on its outer side, facing out into its column. The two pattern
# macros stand back to back at the split, macro_edge_gap under the north
# core edge, which leaves the rows above them to the DFI registers, each
# facing out into its column's data path.
set lattice_pitch 10.8
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [master_size fakeregfile_32x46] mismatch_width mismatch_height
lassign [master_size fakeregfile_64x64] ingest_width ingest_height
lassign [master_size fakeregfile_128x64] queue_width queue_height
lassign [master_size fakeram_256x64] pattern_width pattern_height

# The mismatch FIFO fixes the M7 lattice: one pair runs over its centre line
# and the others follow at lattice_pitch.
set band_y [expr {$core_y0 + $macro_edge_gap}]
set mismatch_x [expr {$core_x0 + $macro_edge_gap}]
set lattice_origin [expr {$mismatch_x + 0.5 * $mismatch_width}]
proc lattice_below {x} { expr {$::lattice_origin + floor(($x - $::lattice_origin) / $::lattice_pitch + 1e-9) * $::lattice_pitch} }
proc lattice_above {x} { expr {$::lattice_origin + ceil(($x - $::lattice_origin) / $::lattice_pitch - 1e-9) * $::lattice_pitch} }

# The ingest macros sit about the split on the nearest lattice lines that
# leave 14 um of rows and both halos between them. Each queue macro takes
# the next line outwards, so that its halo meets its ingest macro's and no
# row is left between them.
set channel [expr {14.0 + 2 * $macro_halo + $ingest_width}]
set ingest_lo [lattice_below [expr {$column_split - 0.5 * $channel}]]
set ingest_hi [lattice_above [expr {$column_split + 0.5 * $channel}]]
set queue_0 [expr {$ingest_lo - $lattice_pitch}]
set queue_1 [expr {$ingest_hi + $lattice_pitch}]
foreach {left right width} [list $queue_0 $ingest_lo $queue_width $ingest_hi $queue_1 $queue_width] {
    set gap [expr {$right - $left - $width}]
    if {$gap < 0 || $gap > 2 * $macro_halo} { error [format "a queue macro and its ingest macro stand %.2f um apart" $gap] }
}

set pattern_y [expr {$core_y1 - $macro_edge_gap - $pattern_height}]
set plan [list \
    u_mismatch.u_rf.u_macro        $mismatch_x                                       $band_y \
    u_ch0.u_queue.u_rf.u_macro     [expr {$queue_0 - 0.5 * $queue_width}]           $band_y \
    u_ingest.u_rf_lo.u_macro       [expr {$ingest_lo - 0.5 * $ingest_width}]        $band_y \
    u_ingest.u_rf_hi.u_macro       [expr {$ingest_hi - 0.5 * $ingest_width}]        $band_y \
    u_ch1.u_queue.u_rf.u_macro     [expr {$queue_1 - 0.5 * $queue_width}]           $band_y \
    u_ch0.u_pattern.u_sram.u_macro [expr {$column_split - $macro_halo - $pattern_width}] $pattern_y \
    u_ch1.u_pattern.u_sram.u_macro [expr {$column_split + $macro_halo}]             $pattern_y]

set planned {}
foreach {name x y} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the netlist has no macro $name" }
    if {$inst ni $macros} { error "$name is no macro" }
    dict set macro_place $name [list $x $y [expr {double([[$inst getMaster] getHeight]) / $dbu}]]
    dict set macro_orient $name [dict get {west R0 east MY} [dict get $macro_faces $name]]
    lappend planned $name
}
foreach inst $macros {
    if {[$inst getName] ni $planned} { error "no place for macro [$inst getName] ([[$inst getMaster] getName])" }
}
