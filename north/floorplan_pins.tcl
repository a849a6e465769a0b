# PINS OF THE NORTH-EDGE DERIVATIVE
# Sourced by flow/floorplan.tcl after the keep-out, with port_order and
# spread_pins at hand. Each interface keeps the release's order within its
# group (port_order), turned with the block: what ran down the east edge
# runs west to east along the north edge, what ran along the north edge runs
# up the west edge.

# Signal pins on a vertical layer go on tracks clear of the core grid's M5
# straps: the pins are spread evenly, and each takes the nearest free track
# east of the one before.
# The core grid's M5 straps (flow/floorplan.tcl): pairs of 0.12 um with
# 0.072 um between, at a pitch of 5.4 um, the first strap centred 0.3 um
# from the core's west edge.
set strap_pitch 5.4
set strap_width 0.12
set strap_first [expr {$core_x0 + 0.3 - 0.5 * $strap_width}]
set strap_pair [expr {$strap_width + 0.072 + $strap_width}]
set m5_track_offset 0.012
set m5_track_pitch 0.048
proc clear_of_straps {x} {
    set into [expr {fmod($x - $::strap_first, $::strap_pitch)}]
    if {$into < 0} { set into [expr {$into + $::strap_pitch}] }
    expr {$into > $::strap_pair + $::pin_strap_clearance && $into < $::strap_pitch - $::pin_strap_clearance}
}
proc free_tracks {from to} {
    set tracks {}
    set first [expr {int(ceil(($from - $::m5_track_offset) / $::m5_track_pitch))}]
    for {set index $first} {$::m5_track_offset + $index * $::m5_track_pitch < $to} {incr index} {
        set x [expr {$::m5_track_offset + $index * $::m5_track_pitch}]
        if {[clear_of_straps $x]} { lappend tracks $x }
    }
    return $tracks
}
proc spread_off_straps {names edge from to} {
    set count [llength $names]
    if {!$count} return
    set tracks [free_tracks $from $to]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    set y [expr {$edge eq "north" ? $::die_height : 0}]
    foreach name $names {
        set aim [expr {$from + ($index + 0.5) * $pitch}]
        incr index
        while {[llength $tracks] > 1 && abs([lindex $tracks 1] - $aim) <= abs([lindex $tracks 0] - $aim)} {
            set tracks [lrange $tracks 1 end]
        }
        if {![llength $tracks]} { error "no free track left for $name on the $edge edge" }
        place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [lindex $tracks 0] $y] -force_to_die_boundary
        set tracks [lrange $tracks 1 end]
        if {[llength $tracks] < $count - $index} { error "too few free tracks for the $edge edge's pins" }
    }
}

# North: dfi0_* over dfi0_span west of the split, clk_core at the split,
# dfi1_* from the split to pin_clearance west of the keep-out.
set dfi_east_end [expr {$keepout_x0 - $pin_clearance}]
spread_off_straps [port_order {dfi0_*}] north [expr {$column_split - $dfi0_span}] [expr {$column_split - $m5_track_pitch}]
spread_off_straps {clk_core} north [expr {$column_split - $m5_track_pitch}] [expr {$column_split + $m5_track_pitch}]
spread_off_straps [port_order {dfi1_*}] north [expr {$column_split + $m5_track_pitch}] $dfi_east_end

# South, west to east: mismatch stream, trace stream with its clock and
# reset, APB with its clock and reset, 2 um in from each core corner.
set south [concat [port_order {m_axis_*}] [port_order {s_axis_*}] clk_fab fab_rst_n pclk presetn [port_order {apb_*}]]
spread_off_straps $south south [expr {$core_margin + 2}] [expr {$die_width - $core_margin - 2}]

# West, south to north: scan and the core reset. East: tmon_hot 2 um south
# of the keep-out.
set west [concat [port_order {scan_in*}] scan_clk scan_mode scan_en core_rst_n [port_order {scan_out*}]]
spread_pins $west west [expr {$core_margin + 10}] [expr {$die_height - $core_margin - 10}]
spread_pins {tmon_hot} east [expr {$keepout_y0 - 3}] [expr {$keepout_y0 - 1}]
