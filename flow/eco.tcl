source flow/settings.tcl
# The test on a damaged database writes to a folder of its own.
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : $build_dir}]

# Worst setup and hold slack of each path group at each corner, and the
# counts of pins over a slew, capacitance or fanout limit, into
# reports/11_eco_WHEN_MODE.txt. Returns one line for each miss.
proc report_eco_timing {when mode} {
    set file $::build_dir/reports/11_eco_${when}_$mode.txt
    report_clock_slack $file
    set report [open $file a]
    set misses {}
    set failing_total 0
    set summary {setup {1e30 -} hold {1e30 -}}
    foreach {scene corner} {slow SS fast FF} {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set name [string map {" " _} $group]
            foreach {check delay} {setup max hold min} {
                set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
                set failing 0
                foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -slack_max 0 \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[get_property $path slack] < 0} { incr failing }
                }
                set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
                if {$worst ne "" && $slack < [lindex [dict get $summary $check] 0]} { dict set summary $check [list $slack "$corner $name"] }
                set line [format "%-5s %s %-8s %-5s worst %8s ps  failing endpoints %d" $mode $corner $name $check $slack $failing]
                puts "ECO $when $line"
                puts $report $line
                if {$failing} { lappend misses $line }
                incr failing_total $failing
            }
        }
    }
    set violators 0
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                              fanout [sta::max_fanout_violation_count]] {
        incr violators $count
        set line [format "%-5s max %s violators %d" $mode $kind $count]
        puts "ECO $when $line"
        puts $report $line
        if {$count} { lappend misses $line }
    }
    close $report
    puts [format "ECO: %s, %s mode: worst setup %s ps (%s), worst hold %s ps (%s), %d failing endpoints, %d limit violators" \
        $when $mode {*}[dict get $summary setup] {*}[dict get $summary hold] $failing_total $violators]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    return $misses
}

# Markers in a DRC report of the router, three lines each.
proc drc_markers {file} {
    if {![file exists $file]} { error "no DRC report $file" }
    set text [read [set channel [open $file]]]
    close $channel
    set lines [llength [lsearch -all -regexp [split $text \n] {\S}]]
    set markers [regexp -all -line {^violation type:} $text]
    if {$lines != 3 * $markers} { error "$file: $lines lines for $markers markers" }
    return $markers
}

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

# AFTER THE ECO
# A session that has read the shift constraints cannot return to the
# functional ones exactly, so the repaired database is timed again in a
# session of its own, started at the end of the repair.
if {[info exists ::env(ECO_SAVED)]} {
    set build_dir $eco_dir
    load_stage_corners 11_eco
    set_propagated_clock [all_clocks]
    detailed_route -check_only -output_drc $build_dir/reports/11_eco_saved_drc.rpt
    set markers [drc_markers $build_dir/reports/11_eco_saved_drc.rpt]
    puts "ECO: router DRC on the saved database, $markers markers"
    if {$markers} { error "the saved database has $markers DRC markers" }

    load_extraction $build_dir/eco/after
    read_sdc constraints/dre_top_func.sdc
    set_propagated_clock [all_clocks]
    set misses [report_eco_timing after func]
    read_sdc -mode shift constraints/dre_top_shift.sdc
    set_propagated_clock [all_clocks]
    lappend misses {*}[report_eco_timing after shift]
    if {[llength $misses]} {
        puts "ECO: [llength $misses] missed checks left"
        foreach line $misses { puts "ECO left: $line" }
    } else {
        puts "ECO: no misses left"
    }
    exit
}

# BEFORE THE ECO
load_stage_corners 10_detail_route
set_propagated_clock [all_clocks]
set routed $build_dir/10_detail_route
set build_dir $eco_dir
file mkdir $build_dir/reports
if {[info exists ::env(ECO_DAMAGE)] && $::env(ECO_DAMAGE) ne ""} { source $::env(ECO_DAMAGE) }

# The port budgets count from clock arrivals that the parasitics move, so
# the constraints are read again once the SPEF is in.
load_extraction $build_dir/eco/before
read_sdc constraints/dre_top_func.sdc
set_propagated_clock [all_clocks]
set misses [report_eco_timing before func]
begin_trial
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
lappend misses {*}[report_eco_timing before shift]
end_trial -undo

if {![llength $misses]} {
    puts "ECO: nothing to repair"
    foreach extension {odb def v} { file copy -force $routed.$extension $build_dir/11_eco.$extension }
    exit
}
puts "ECO: repairing [llength $misses] missed checks"
foreach line $misses { puts "ECO miss: $line" }

# REPAIR
# As in the repair stage: scan_en released for the functional pass, then
# shift mode hold at three quarters of the margin. Only the ends under the
# margin are padded (-hold_missed_only): without it the repair also keeps
# slack in hand at ends that meet it, and 8 hold misses cost 1,204 buffers.
# Cells are not moved for timing and the die is not placed again. The hold
# repair can still push a neighbour of a new buffer aside by a site, and such
# a cell counts as moved.
set block [ord::get_db_block]
lassign [layout_record] cells_before nets_before
release_scan_enable
unset_dont_use {*_ASAP7_75t_SL}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_placing_again -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 10 -skip_placing_again -skip_cell_moves
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin [expr {0.75 * $hold_margin}] -hold_missed_only -max_buffer_percent 10 -skip_placing_again -skip_cell_moves

# LEGALIZE
# Cells that the repair left as they were are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# CHANGES
lassign [layout_record] cells_after nets_after
set resized {}
set inserted {}
set moved {}
set reroute {}
dict for {name record} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend inserted "$name ([lindex $record 0])"
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $record 0]} {
        lappend resized "$name ([lindex [dict get $cells_before $name] 0] to [lindex $record 0])"
    } elseif {[dict get $cells_before $name] ne $record} {
        lappend moved $name
    } else {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set reroute $name 1 }
}

puts [format "ECO: resized %d, inserted %d, removed %d, moved %d cells, %d nets to route" \
    [llength $resized] [llength $inserted] [llength $removed] [llength $moved] [dict size $reroute]]
foreach {kind names} [list resized $resized inserted $inserted removed $removed moved $moved rerouted [dict keys $reroute]] {
    if {![llength $names]} continue
    set more [expr {[llength $names] > 20 ? " and [expr {[llength $names] - 20}] more" : ""}]
    puts "ECO $kind: [join [lrange $names 0 19] {, }]$more"
}

# ROUTE
# The router keeps sound wires and routes the nets that have none, so the
# wires of every changed net are taken out first.
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $build_dir/reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drc_markers $build_dir/reports/11_eco_drc.rpt]
puts "ECO: router DRC after the ECO, $markers markers"
if {$markers} { error "the ECO's routing left $markers DRC markers" }
set faults [check_wiring]
if {$faults} { error "the ECO's routing left $faults wiring faults" }
check_placement
check_antennas -report_file $build_dir/reports/11_eco_antennas.txt

save_stage 11_eco

set ::env(ECO_SAVED) 1
exec [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
