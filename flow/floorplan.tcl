source flow/settings.tcl
read_libraries
read_verilog $build_dir/synth/dre_top.v
link_design dre_top
read_sdc constraints/dre_top_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE
# Every flop is counted at the scan flop's area, since the swap follows.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
foreach cell [all_registers -edge_triggered -cells] { set is_flop([sta::sta_to_db_inst $cell]) 1 }
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[info exists is_flop($inst)]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is outline_step_x n by outline_step_y n um (0.54 by 0.81 in the
# release), which keeps 1.5:1 on the site and row grid. The smallest n whose
# core, less the keep-out, holds the cells at the target utilization is
# taken. A configuration that keeps an outline gives its n as outline_steps.
# A netlist that outgrows it is laid out on it all the same, and the
# utilization check reports the miss.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set steps [expr {[info exists outline_steps] ? $outline_steps : int(ceil(sqrt($needed / ($outline_step_x * $outline_step_y))))}]
while 1 {
    set die_width [expr {$outline_step_x * $steps}]
    set die_height [expr {$outline_step_y * $steps}]
    set core_free [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $keepout_in_core}]
    if {$core_free >= $needed || [info exists outline_steps]} break
    incr steps
}
if {$core_free < $needed} {
    puts [format "OUTLINE the netlist needs %.1f um2 of core at %.0f%%, and outline_steps %d gives %.1f um2" \
        $needed [expr {100 * $utilization}] $steps $core_free]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
puts [format "OUTLINE cells %.1f um2 (%d flops at %.4f), macros %.1f um2" $cell_area $flop_count $scan_flop_area $macro_area]
puts [format "OUTLINE die %.2f x %.2f um, core less keep-out %.1f um2, utilization %.2f%%" \
    $die_width $die_height $core_free [expr {100.0 * ($cell_area + $macro_area) / $core_free}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The plan script (floorplan_macros) gives each macro's place as
# macro_place (x y height) and its orientation as macro_orient.
proc snap {value step} { expr {round($value / $step) * $step} }

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
source $floorplan_macros

# Places snap to the site grid in x and to the M4 track pitch in y, inwards
# at the north and south edges, so that a flush macro never passes the core.
set track 0.048
foreach inst $macros {
    lassign [dict get $macro_place [$inst getName]] x y height
    set x [snap $x $site_width]
    set lowest [expr {ceil($core_y0 / $track - 1e-6) * $track}]
    set highest [expr {floor(($core_y1 - $height) / $track + 1e-6) * $track}]
    set y [expr {max($lowest, min($highest, floor($y / $track + 1e-6) * $track))}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orient [$inst getName]] -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-36s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# KEEP-OUT
# The keep-out stands at the east end of the south edge (southeast) or of the
# north edge (northeast). The rows are cut at its west edge before taps and
# endcaps go in, so that rows beside it end in endcaps and no tap lands
# inside it.
switch $keepout_corner {
    southeast { set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size] }
    northeast { set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height] }
    default { error "no keep-out corner $keepout_corner" }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set cut_x [expr {int(floor(($keepout_x0 - $core_x0) / $site_width + 1e-6))}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($keepout_y1 * $dbu) || [$box yMax] <= round($keepout_y0 * $dbu) || [$box xMax] <= round($keepout_x0 * $dbu)} continue
    set name [$row getName]
    set site_master [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {min([$row getSiteCount], $cut_x - ([lindex $origin 0] - round($core_x0 * $dbu)) / $spacing)}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

# PINS
# Ports are spread evenly over their stretch of an edge, in the order given.
proc port_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                lappend found [list $base $index $name]
            } else {
                lappend found [list $name -1 $name]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            if {[lindex $entry 2] ni $names} { lappend names [lindex $entry 2] }
        }
    }
    return $names
}

proc spread_pins {names edge from to} {
    set count [llength $names]
    if {!$count} return
    set pitch [expr {($to - $from) / $count}]
    set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set position [expr {$from + 0.5 * $pitch}]
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# The plan script (floorplan_pins) puts each port on its edge.
source $floorplan_pins

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# POWER GRID
# M1 and M2 rails follow the rows, so they stop where the rows were cut at
# the keep-out. M5 straps cross the macros' M4 supply pins; M6, M7, M8 and
# M9 form the mesh above, each joined to the next where they cross, and the
# M9 straps are the block's supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# One M7 pair runs along the centre line of the west macro column, because
# the macros there draw their current through the short M5 straps above them.
# A plan that names m7_lattice_macros centres the lattice on those instead.
set column {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[info exists m7_lattice_macros]} {
        if {![string match $m7_lattice_macros [$inst getName]]} continue
    } elseif {[$box xMin] > round(($core_x0 + $macro_edge_gap + 1) * $dbu)} continue
    lappend column [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
}
set column_centre [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]
set m7_pair [expr {2 * 0.544 + 0.096}]
set m7_offset [expr {fmod($column_centre - 0.5 * $m7_pair - $core_x0, 10.8)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays stand closer than the deck's cut spacing
# (45 nm on V6), so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the macros the M5 straps are wider and denser, so that each M4 supply
# pin gets a via every 1.08 um. With the core grid's straps alone the
# narrowest macro (fakeregfile_32x46) dropped 2.55% on VSS. The grid reaches
# 1 um past the macro, half its halo, because at the full halo its straps
# took the vias off the first rail beside the macro.
set macro_grid_halo [expr {0.5 * $macro_halo}]
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

save_stage 2_floorplan
