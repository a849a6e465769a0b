source flow/settings.tcl
set stage $::env(CHECK_STAGE)            ;# floorplan or placed
read_libraries
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} { source $::env(CHECK_DAMAGE) }
read_sdc constraints/dre_top_func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc um {value} { expr {double($value) / $::dbu} }

proc report {ok text} {
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# REQUIRED FIGURES
# The specification's keep-out, utilization at the floorplan and outline
# ratio. The layout is measured against these, and each setting that should
# hold one of them is compared with it, so that a settings file cannot move
# the check with it.
set required_keepout_size 30.0      ;# um, square
set required_utilization 0.53       ;# within half a point at the floorplan
set required_aspect_ratio 1.5       ;# long edge over short, within 0.01
report [expr {abs($keepout_size - $required_keepout_size) < 1e-6}] \
    [format "setting keepout_size %.2f um, required %.0f x %.0f um" $keepout_size $required_keepout_size $required_keepout_size]
report [expr {abs($utilization - $required_utilization) < 1e-6}] \
    [format "setting utilization %.1f%%, required %.0f%%" [expr {100 * $utilization}] [expr {100 * $required_utilization}]]
set step_ratio [expr {max($outline_step_x, $outline_step_y) / min($outline_step_x, $outline_step_y)}]
report [expr {abs($aspect_ratio - $required_aspect_ratio) < 1e-6 && abs($step_ratio - $required_aspect_ratio) < 1e-6}] \
    [format "setting aspect_ratio %.3f and outline steps %.2f by %.2f um (%.3f), required %.1f:1" \
        $aspect_ratio $outline_step_x $outline_step_y $step_ratio $required_aspect_ratio]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# The keep-out at the east end of the south edge (southeast) or of the north
# edge (northeast), as keepout_corner gives it.
set keepout_x0 [expr {round(($die_width - $required_keepout_size) * $dbu)}]
switch $keepout_corner {
    southeast {
        set keepout_y0 [$die yMin]
        set keepout_y1 [expr {round($required_keepout_size * $dbu)}]
    }
    northeast {
        set keepout_y0 [expr {[$die yMax] - round($required_keepout_size * $dbu)}]
        set keepout_y1 [$die yMax]
    }
    default { error "no keep-out corner $keepout_corner" }
}
set keepout [list $keepout_x0 $keepout_y0 [$die xMax] $keepout_y1]
proc covers_keepout {box} {
    lassign $::keepout x0 y0 x1 y1
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# UTILIZATION
# Cells and macros over the core less the keep-out, taps and endcaps aside.
# Before the swap every flop counts at the scan flop's area.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
foreach cell [all_registers -edge_triggered -cells] { set is_flop([sta::sta_to_db_inst $cell]) 1 }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock] && [info exists is_flop($inst)] && ![string match SDF* [$master getName]]} { set area $scan_flop_area }
    set used [expr {$used + $area}]
}
set keepout_core [expr {max(0, [$core xMax] - $keepout_x0) * max(0, min($keepout_y1, [$core yMax]) - max($keepout_y0, [$core yMin]))}]
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [um $keepout_core]]}]
set percent [expr {100.0 * $used / $free}]
set ceiling [expr {$stage eq "floorplan" ? 100 * $required_utilization + 0.5 : 60.0}]
report [expr {$percent >= 100 * $required_utilization - 0.5 && $percent <= $ceiling}] \
    [format "utilization without the keep-out %.2f%% (%.1f of %.1f um2; target %.0f%%, at most %.1f%% at this stage)" \
        $percent $used $free [expr {100 * $required_utilization}] $ceiling]
set ratio [expr {max($die_height, $die_width) / min($die_height, $die_width)}]
report [expr {abs($ratio - $required_aspect_ratio) < 0.01 && ($outline_step_y > $outline_step_x) == ($die_height > $die_width)}] \
    [format "outline %.2f x %.2f um, long edge over short %.3f, long edges %s" $die_width $die_height $ratio \
        [expr {$die_height > $die_width ? "east and west" : "north and south"}]]

# KEEP-OUT
set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} { lappend inside [$inst getName] }
}
report [expr {![llength $inside]}] "instances inside the keep-out: [llength $inside] [lrange $inside 0 4]"

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} { incr rows_inside }
}
report [expr {!$rows_inside}] "rows inside the keep-out: $rows_inside"

set low_layers {M1 M2 M3 M4}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            if {[llength [lmap layer $layers { expr {$layer in $low_layers ? 1 : [continue]} }]] \
                && [overlaps $sbox {*}$keepout]} {
                lappend shapes "[$net getName] $layers"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box {*}$keepout]} {
                lappend shapes "[$bterm getName] pin"
            }
        }
    }
}
report [expr {![llength $shapes]}] "M1 to M4 shapes inside the keep-out: [llength $shapes] [lrange $shapes 0 3]"

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [covers_keepout $box]} { set hard 1 }
}
report $hard "hard placement blockage over the keep-out"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} { lappend blocked [[$box getTechLayer] getName] }
}
report [expr {[llength [lmap layer $low_layers { expr {$layer in $blocked ? [continue] : $layer} }]] == 0}] \
    "routing blockages over the keep-out on [lsort -unique $blocked]"

# PINS
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {none 0 0} }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [[ord::get_db_block] getDieArea]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    list $edge [um $x] [um $y]
}

proc group_places {pattern} {
    set places {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend places [pin_place [$bterm getName]] }
    }
    return $places
}

proc on_edge {places edge} {
    expr {[llength $places] && [llength [lmap place $places { expr {[lindex $place 0] eq $edge ? [continue] : 1} }]] == 0}
}

proc span {places index} {
    set values [lmap place $places { lindex $place $index }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc pin_layers {pattern} {
    set layers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lsort -unique $layers
}

if {[info exists pin_plan]} {
    # A layout with a pin plan: each edge's groups on it, on its layer, in
    # order (west to east, or south to north), and every signal port in one.
    set planned 0
    foreach {edge layer groups} $pin_plan {
        set index [expr {$edge in {north south} ? 1 : 2}]
        set previous ""
        foreach group $groups {
            set places [group_places $group]
            incr planned [llength $places]
            lassign [span $places $index] low high
            report [expr {[on_edge $places $edge] && [pin_layers $group] eq $layer}] \
                [format "%-10s %3d pins on the %s edge on %s, %.2f to %.2f um" $group [llength $places] $edge [pin_layers $group] $low $high]
            if {$previous ne ""} {
                report [expr {$low > [lindex $previous 1]}] [format "%s edge order: %s after %s" $edge $group [lindex $previous 0]]
            }
            set previous [list $group $high]
        }
    }
    set ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
    report [expr {$planned == $ports}] "signal ports in the pin plan: $planned of $ports"

    if {[info exists column_split]} {
        # The north-edge derivative: clk_core at the split, dfi1_* clear of
        # the keep-out, tmon_hot 2 um south of it, and the M5 pins off the
        # core grid's straps.
        set clock_x [lindex [group_places clk_core] 0 1]
        report [expr {abs($clock_x - $column_split) <= 0.05}] [format "clk_core at %.3f um, split at %.2f um" $clock_x $column_split]
        set dfi0_low [lindex [span [group_places dfi0_*] 1] 0]
        set dfi1_high [lindex [span [group_places dfi1_*] 1] 1]
        report [expr {$dfi0_low >= $column_split - $dfi0_span - 0.05}] \
            [format "dfi0_* from %.2f um, within %.1f um west of the split" $dfi0_low $dfi0_span]
        report [expr {$dfi1_high <= [um $keepout_x0] - $pin_clearance + 0.05}] \
            [format "dfi1_* to %.2f um, keep-out from %.2f um" $dfi1_high [um $keepout_x0]]
        set monitor_y [lindex [group_places tmon_hot] 0 2]
        report [expr {$monitor_y < [um $keepout_y0] - 1 && $monitor_y > [um $keepout_y0] - 3}] \
            [format "tmon_hot at %.2f um, keep-out from %.2f um" $monitor_y [um $keepout_y0]]
        set straps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
                    if {[$sbox yMin] <= [$core yMin]} { lappend straps [list south [$sbox xMin] [$sbox xMax]] }
                    if {[$sbox yMax] >= [$core yMax]} { lappend straps [list north [$sbox xMin] [$sbox xMax]] }
                }
            }
        }
        set nearest 1e9
        set nearest_pin ""
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || [pin_layers [$bterm getName]] ne "M5"} continue
            set box [$bterm getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set edge [expr {[$box yMin] >= [$core yMax] ? "north" : "south"}]
            foreach strap $straps {
                lassign $strap side x0 x1
                if {$side ne $edge} continue
                set gap [expr {max($x0 - $centre, $centre - $x1)}]
                if {$gap < $nearest} { set nearest $gap; set nearest_pin [$bterm getName] }
            }
        }
        report [expr {[llength $straps] && $nearest >= round($pin_strap_clearance * $dbu) - 1}] \
            [format "M5 pins off the %d M5 straps that reach their edge: nearest pin centre %.3f um from a strap edge (%s)" \
                [llength $straps] [um $nearest] $nearest_pin]
    }
} else {
    set dfi0 [group_places dfi0_*]
    set dfi1 [group_places dfi1_*]
    set core_clock [group_places clk_core]
    lassign [span $dfi0 2] dfi0_low dfi0_high
    lassign [span $dfi1 2] dfi1_low dfi1_high
    set clock_y [lindex $core_clock 0 2]
    report [expr {[on_edge $dfi0 east] && [on_edge $dfi1 east] && [on_edge $core_clock east]}] "DFI and clk_core on the east edge"
    report [expr {$dfi1_high < $clock_y && $clock_y < $dfi0_low}] \
        [format "channel 0 DFI %.1f to %.1f um over clk_core at %.1f um over channel 1 %.1f to %.1f um" \
            $dfi0_low $dfi0_high $clock_y $dfi1_low $dfi1_high]
    report [expr {$dfi1_low >= $required_keepout_size + $pin_clearance}] \
        [format "lowest DFI pin %.1f um, %.1f um above the keep-out" $dfi1_low [expr {$dfi1_low - $required_keepout_size}]]

    set stream_in [group_places s_axis_*]
    set apb [group_places apb_*]
    set stream_out [group_places m_axis_*]
    set west_other [concat [group_places clk_fab] [group_places fab_rst_n] [group_places pclk] [group_places presetn]]
    report [expr {[on_edge $stream_in west] && [on_edge $apb west] && [on_edge $stream_out west] && [on_edge $west_other west]}] \
        "s_axis, apb, m_axis, clk_fab, pclk and their resets on the west edge"
    report [expr {[lindex [span $stream_in 2] 0] > [lindex [span $apb 2] 1] && [lindex [span $apb 2] 0] > [lindex [span $stream_out 2] 1]}] \
        [format "west order s_axis %.1f to %.1f, apb %.1f to %.1f, m_axis %.1f to %.1f um" \
            {*}[span $stream_in 2] {*}[span $apb 2] {*}[span $stream_out 2]]
    set north [concat [group_places scan_*] [group_places core_rst_n]]
    report [on_edge $north north] "scan ports, scan_clk and core_rst_n on the north edge ([llength $north] pins)"
    set monitor [group_places tmon_hot]
    set monitor_x [lindex $monitor 0 1]
    report [expr {[on_edge $monitor south] && $monitor_x < [um $keepout_x0] && $monitor_x > [um $keepout_x0] - 10}] \
        [format "tmon_hot on the south edge at %.1f um, keep-out from %.1f um" $monitor_x [um $keepout_x0]]
}

# MACROS
# Pins must face their plan's side (macro_faces; east in the release), towards the
# logic; once the cells are placed, the cells on each macro's nets, port buffers
# aside, must lie on its pin side.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Port buffers stand at their pins, wherever the macro faces.
proc port_buffer {inst} {
    if {![pass_through $inst]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
    }
    return 0
}
report [expr {[llength $macros] == 7}] "macros: [llength $macros]"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    set cell_x 0.0
    set cells 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL"} continue
        if {[get_property [sta::find_pin "[$inst getName]/$pin_name"] is_register_clock]} continue
        # Constants and wide nets (clocks, resets) say nothing of the side.
        set constant 0
        foreach other [$net getITerms] {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set constant 1 }
        }
        if {$constant || [llength [$net getITerms]] > 100} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] || [port_buffer $cell]} continue
            set cell_box [$cell getBBox]
            set cell_x [expr {$cell_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
            incr cells
        }
    }
    set pin_side [expr {$pin_x / $pins > $centre ? "east" : "west"}]
    set face [expr {[info exists macro_faces] ? [dict get $macro_faces $name] : "east"}]
    report [expr {$pin_side eq $face}] "$name [$inst getOrient], pins face $pin_side (plan $face)"
    if {$stage ne "floorplan"} {
        set logic_side [expr {$cells && $cell_x / $cells > $centre ? "east" : "west"}]
        report [expr {$logic_side eq $pin_side}] [format "%s logic of %d pins lies %s (mean x %.1f um, macro centre %.1f um)" \
            $name $cells $logic_side [expr {$cells ? [um [expr {$cell_x / $cells}]] : 0}] [um $centre]]
    }
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    foreach gap $gaps {
        if {$gap < 0 || ($gap > 0.3 * $dbu && $gap < 14 * $dbu)} { set legal 0 }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set legal 0 }
    }
    report $legal [format "%s placed and fixed, edge gaps %.2f %.2f %.2f %.2f um (flush or at least 14)" \
        $name {*}[lmap gap $gaps { um $gap }]]
}

# Every row piece keeps a tap.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach span [dict get $taps [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set found 1; break }
        }
    }
    if {!$found} { incr bare }
}
report [expr {!$bare}] "rows without a tap: $bare of [llength [$block getRows]]"

# ROUTING LAYERS
set layer_index {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set layer_index [$layer getName] [$layer getRoutingLevel] }
}
set top_level [dict get $layer_index $top_signal_layer]
lassign [split $signal_layers -] low_signal high_signal
report [expr {$top_signal_layer eq "M7" && [dict get $layer_index $high_signal] <= 7}] \
    "signal routing $signal_layers, top signal layer $top_signal_layer"
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $layer
            } elseif {[dict get $layer_index $layer] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report [expr {![llength $high_pins]}] "signal pins above $top_signal_layer: [llength $high_pins]"
report [expr {[lsort -unique $supply_pins] eq {M9}}] "supply pins on [lsort -unique $supply_pins]"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { lappend high_wires [$net getName] }
}
report [expr {![llength $high_wires]}] "special wires on signal nets: [llength $high_wires]"
set supply_layers_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { lappend supply_layers_found [[$sbox getTechLayer] getName] }
        }
    }
}
set missing [lmap layer {M1 M2 M5 M6 M8 M9} { expr {$layer in $supply_layers_found ? [continue] : $layer} }]
report [expr {![llength $missing]}] "supply grid on [lsort -unique $supply_layers_found]"

# SCAN CHAINS
if {$stage eq "floorplan"} {
    puts "note  scan chains are judged on the placed design"
} else {
    # Scan pins and scan_out ports reached from a net through buffers and inverters.
    proc scan_loads {net depth} {
        set found {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$depth < 8 && [pass_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]] }
                }
            }
        }
        return $found
    }

    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
    }
    set first_stages 0
    foreach inst $scan_flops {
        set clock_of($inst) [clock_name $inst]
        set group_of($inst) none
        foreach {name pattern} $offset_groups {
            if {[string match $pattern [$inst getName]]} { set group_of($inst) $name }
        }
    }
    foreach inst $scan_flops {
        set first($inst) [first_stage $inst]
        incr first_stages $first($inst)
    }
    puts "note  [llength $scan_flops] scan flops, $first_stages synchronizer first stages"

    set chains 0
    set chained 0
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set clocks {}
        set groups {}
        set end ""
        set last ""
        set broken ""
        while {$net ne "NULL"} {
            set loads [scan_loads $net 0]
            if {[llength $loads] != 1} { set broken "[llength $loads] scan loads on [$net getName]"; break }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} { set end $target; break }
            if {[info exists seen($target)]} { set broken "loop at [$target getName]"; break }
            set seen($target) $index
            incr length
            lappend clocks $clock_of($target)
            lappend groups $group_of($target)
            set last $target
            set net [[$target findITerm QN] getNet]
        }
        incr chained $length
        set clocks [lsort -unique $clocks]
        set groups [lsort -unique $groups]
        set ok [expr {$broken eq "" && $end eq "scan_out\[$index\]" && $length > 0 && [llength $clocks] == 1 && [llength $groups] == 1}]
        if {$ok && $first($last)} { set ok 0; set broken "ends on the synchronizer first stage [$last getName]" }
        if {$ok} { incr chains }
        report $ok [format "chain %2d: %5d flops, clock %s, group %s, ends at %s %s" $index $length \
            $clocks [expr {$groups eq "" ? "none" : $groups}] [expr {$end eq "" ? "-" : $end}] $broken]
    }
    report [expr {$chains == $scan_chain_count}] "scan chains: $chains of $scan_chain_count"
    report [expr {$chained == [llength $scan_flops]}] "scan flops on a chain: $chained of [llength $scan_flops]"
    set unscanned 0
    set reset_flops [reset_synchronizer_flops]
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]] && $inst ni $reset_flops} { incr unscanned }
    }
    set scanned_reset 0
    foreach inst $reset_flops {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr scanned_reset }
    }
    report [expr {!$unscanned}] "flops left without scan, reset synchronizers aside: $unscanned"
    report [expr {!$scanned_reset}] "reset synchronizer flops: [llength $reset_flops], scanned: $scanned_reset"
}

puts "CHECK [expr {$misses ? "FAIL" : "PASS"}] ($misses misses)"
exit [expr {$misses ? 1 : 0}]
