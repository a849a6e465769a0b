source flow/settings.tcl
set corner $::env(CORNER)
set final_dir $build_dir/final
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir

# LIBRARIES OF THE CORNER
# One corner a session. With two corners loaded, the typical view came out
# with the slow corner's minimum period.
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $final_dir/dre_top.odb

# CONSTRAINTS
# The timing view is written from a copy of the functional SDC without its
# driving cells. A model writer may count a port's driver into its arcs, the
# clock port's into every one, and the chip's timer counts its own drivers
# again.
set sdc_in [open constraints/dre_top_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $build_dir/logs/handoff_view_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS OF THE CORNER
set spef $final_dir/dre_top_$corner.spef
read_spef $spef

# A bad view for the comparison's own test is made here from the good session.
if {[info exists ::env(HANDOFF_DAMAGE)] && $::env(HANDOFF_DAMAGE) ne ""} { source $::env(HANDOFF_DAMAGE) }

# TIMING VIEW AND PARASITICS
write_timing_model -library_name dre_top_$corner $handoff_dir/dre_top_$corner.lib
file copy -force $spef $handoff_dir/dre_top_$corner.spef
puts "VIEW dre_top_$corner.lib from [file tail $spef]"
if {$corner ne "SS"} { exit 0 }

# ROUTED DATABASE AND LAYOUT
foreach file {dre_top.odb dre_top.def dre_top.gds} {
    file copy -force $final_dir/$file $handoff_dir/$file
}

# NETLISTS
# One netlist for timing and equivalence without taps, fill and decap, and
# one with every cell and its supplies for LVS and power.
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical_cells [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_cells] $handoff_dir/dre_top.v
write_verilog -include_pwr_gnd $handoff_dir/dre_top_physical.v
puts "NETLIST without [join [lsort [dict keys $physical_cells]] {, }]"

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, the
# keep-out included.
set lef $handoff_dir/dre_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# ABSTRACT CHECK
# Each pin on its edge and layer from the floorplan, and the keep-out at its
# corner blocked on M1 to M4. A layout with a pin plan in its settings
# (pin_plan) is held to that; the release to the table here.
if {[info exists pin_plan]} {
    set abstract_plan {}
    foreach {edge layer groups} $pin_plan {
        foreach group $groups { lappend abstract_plan $group $edge $layer }
    }
    lappend abstract_plan VDD - M9 VSS - M9
} else {
    set abstract_plan {
        dfi*       east  M4
        clk_core   east  M4
        s_axis_*   west  M4
        m_axis_*   west  M4
        apb_*      west  M4
        clk_fab    west  M4
        fab_rst_n  west  M4
        pclk       west  M4
        presetn    west  M4
        scan_*     north M5
        core_rst_n north M5
        tmon_hot   south M5
        VDD        -     M9
        VSS        -     M9
    }
}
set lef_in [open $lef]
set lef_lines [split [read $lef_in] \n]
close $lef_in

# Pin shapes by pin and obstruction boxes, as {layer x1 y1 x2 y2}.
set pin_shapes {}
set obstructions {}
set pin ""
set in_obstruction 0
foreach line $lef_lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        SIZE { lassign $words - die_width - die_height }
        PIN { set pin [lindex $words 1] }
        OBS { set in_obstruction 1 }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set shape [list $layer {*}[lrange $words 1 4]]
            if {$in_obstruction} {
                lappend obstructions $shape
            } elseif {$pin ne ""} {
                dict lappend pin_shapes $pin $shape
            }
        }
        END {
            if {[llength $words] == 1} {
                set in_obstruction 0
            } elseif {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
switch $keepout_corner {
    southeast { set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size] }
    northeast { set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height] }
    default { error "no keep-out corner $keepout_corner" }
}
# A pin lies beside the keep-out when it comes closer than pin_clearance
# along the edge that the keep-out shares with the DFI pins, or reaches it
# along the other edge.
proc beside_keepout {side lowest highest westmost eastmost} {
    lassign $::keepout x1 y1 x2 y2
    switch $::keepout_corner {
        southeast { expr {($side eq "east" && $lowest < $y2 + $::pin_clearance) || ($side eq "south" && $eastmost > $x1)} }
        northeast { expr {($side eq "north" && $eastmost > $x1 - $::pin_clearance) || ($side eq "east" && $highest > $y1)} }
    }
}

set misses 0
set pin_groups {}
dict for {name shapes} $pin_shapes {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set sides {}
    set lowest $die_height
    set highest 0.0
    set westmost $die_width
    set eastmost 0.0
    foreach shape $shapes {
        lassign $shape - x1 y1 x2 y2
        if {$x1 <= 0} { lappend sides west }
        if {$x2 >= $die_width} { lappend sides east }
        if {$y1 <= 0} { lappend sides south }
        if {$y2 >= $die_height} { lappend sides north }
        set lowest [expr {min($lowest, $y1)}]
        set highest [expr {max($highest, $y2)}]
        set westmost [expr {min($westmost, $x1)}]
        set eastmost [expr {max($eastmost, $x2)}]
    }
    set sides [lsort -unique $sides]
    set side [expr {[llength $sides] == 1 ? $sides : "-"}]
    if {[beside_keepout $side $lowest $highest $westmost $eastmost]} {
        puts "MISS pin $name lies beside the keep-out"
        incr misses
    }
    set planned "nowhere"
    foreach {pattern plan_side plan_layer} $abstract_plan {
        if {[string match $pattern $name]} {
            set planned [list $plan_side $plan_layer]
            break
        }
    }
    if {$planned ne [list $side $layers]} {
        puts "MISS pin $name on $side $layers, planned $planned"
        incr misses
    }
    dict incr pin_groups [list [regsub {\[\d+\]$} $name {}] $side $layers]
}
dict for {group count} $pin_groups {
    lassign $group name side layers
    puts [format "PIN %-22s %4d  %-6s %s" $name $count $side $layers]
}
if {[dict size $pin_shapes] == 0} {
    puts "MISS no pins in [file tail $lef]"
    incr misses
}

set blocked {}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach shape $obstructions {
    lassign $shape layer x1 y1 x2 y2
    puts "OBS $layer $x1 $y1 $x2 $y2"
    if {$x1 <= $keepout_x1 && $y1 <= $keepout_y1 && $x2 >= $keepout_x2 && $y2 >= $keepout_y2} { dict set blocked $layer 1 }
}
foreach layer {M1 M2 M3 M4} {
    if {![dict exists $blocked $layer]} {
        puts "MISS keep-out $keepout is open on $layer"
        incr misses
    }
}
if {$misses} {
    puts "ABSTRACT FAIL ($misses misses)"
    exit 1
}
puts "ABSTRACT PASS"
