source flow/settings.tcl

# Release 1.4's routed and filled database. ECO2_CELLS, when set, limits
# the change to those cells of the map (the trial).
set start_db $::env(ECO2_START)
set map_file $::env(ECO2_MAP)
set eco_dir $build_dir
set final_dir $eco_dir/final
file mkdir $eco_dir/reports $final_dir
set only [expr {[info exists ::env(ECO2_CELLS)] ? $::env(ECO2_CELLS) : ""}]

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/dre_top_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Master and place of every cell, and the pins of every signal net.
proc layout_record {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    list $cells $nets
}
lassign [layout_record] cells_before nets_before

# The global router follows every edit from here on, so that it routes the
# changed nets alone.
global_route -start_incremental

# MAP
# One row a pin: cell, pin, net and the function in words.
set rows {}
set channel [open $map_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> cell pin net function]} { error "map line not read: $line" }
    if {$only ne "" && [lsearch -exact $only $cell] < 0} continue
    lappend rows $cell $pin $net $function
}
close $channel
if {![llength $rows]} { error "no map rows to apply" }

# EDITS
# Taken spares and their tie nets carry dont_touch, which the edit lifts
# while it reconnects them and puts back afterwards.
set touched {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}
set lifted {}
foreach {cell pin name function} $rows {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} { error "no net $name" }
        set net [odb::dbNet_create $block $name]
        puts "ECO2 net: $name made"
    }
    lift $inst
    lift $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} { error "$cell/$pin is already on $name" }
        lift $old
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $name 1
    puts [format "ECO2 pin: %-32s %-4s %-28s -> %-42s %s" $cell $pin \
        [expr {$old eq "NULL" ? "(open)" : [$old getName]}] $name $function]
}
foreach object $lifted { $object setDoNotTouch 1 }

# Each taken spare with its new function.
set taken {}
foreach {cell pin name function} $rows {
    if {[string match spare_* $cell] && ![dict exists $taken $cell]} {
        dict set taken $cell 1
        set inst [$block findInst $cell]
        puts [format "ECO2 taken: %-22s %-20s %s" $cell [[$inst getMaster] getName] $function]
    }
}

# CHANGES
lassign [layout_record] cells_after nets_after
set changed 0
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} { puts "ECO2 removed: $name"; incr changed; continue }
    if {[dict get $cells_after $name] ne $record} { puts "ECO2 changed: $name"; incr changed }
}
if {[dict size $cells_after] != [dict size $cells_before]} { incr changed }
set reroute {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set reroute $name 1 }
}
foreach name [lsort [dict keys $reroute]] { puts "ECO2 rerouted: $name" }
puts [format "ECO2: %d spares taken, %d pins moved, %d cells changed, %d nets to route" \
    [dict size $taken] [expr {[llength $rows] / 4}] $changed [dict size $reroute]]
if {$changed} { error "$changed cells changed, moved or removed" }

# ROUTE
# The changed nets lose their old detailed wires and are wired again on the
# signal layers (M2 to M7, with M1 at the pins) around the rest.
global_route -end_incremental
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $eco_dir/reports/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1
set text [read [set channel [open $eco_dir/reports/eco2_route_drc.rpt]]]
close $channel
set markers [regexp -all -line {^violation type:} $text]
puts "ECO2: router DRC after the change, $markers markers"
if {$markers} { error "the change left $markers DRC markers" }
set faults [check_wiring]
if {$faults} { error "the change left $faults wiring faults" }

# FINAL VIEWS
# No fill is placed again: release 1.4's fill stays as it is.
write_db $final_dir/dre_top.odb
write_def $final_dir/dre_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final_dir/dre_top.v
exec klayout -zz -r flow/stream_gds.py -rd def=$final_dir/dre_top.def -rd layer_map=$layer_map \
    -rd tech_lef=$tech_lef -rd lefs=[join [concat $cell_lefs $macro_lefs] ,] \
    -rd cell_gds=[join $cell_gds ,] -rd out=$final_dir/dre_top.gds >@ stdout 2>@ stderr

# TIMING
# Both modes at SS and FF on the new extraction. Nothing is repaired here:
# the flow's repair adds and resizes cells.
proc report_worst {mode} {
    foreach {check delay scene} {setup max slow hold min slow hold min fast} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        puts [format "ECO2 timing: %-5s %-5s %-4s worst %8.1f ps  %s -> %s" $mode $check $scene [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
load_extraction $final_dir $final_dir/dre_top.def
set_propagated_clock [all_clocks]
report_clock_slack $eco_dir/reports/eco2_func.txt
report_worst func
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
report_clock_slack $eco_dir/reports/eco2_shift.txt
report_worst shift
