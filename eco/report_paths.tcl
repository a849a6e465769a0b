source flow/settings.tcl

# The worst setup path at SS and the worst hold path at SS and FF in each
# mode, over every path group: slack, group, startpoint and endpoint.
# PATHS_DB is a database without extension; its extraction is read from
# PATHS_SPEF (a folder with dre_top_SS.spef and dre_top_FF.spef) or made.
set database $::env(PATHS_DB)
set output $::env(PATHS_OUT)
set when $::env(PATHS_WHEN)

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $database.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef -corner slow $::env(PATHS_SPEF)/dre_top_SS.spef
    read_spef -corner fast $::env(PATHS_SPEF)/dre_top_FF.spef
} else {
    load_extraction [file dirname $output]/extraction_$when $database.def
}

proc worst_paths {mode} {
    set lines {}
    foreach {check delay scene corner} {setup max slow SS hold min slow SS hold min fast FF} {
        set worst ""
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
            if {$path eq ""} continue
            if {$worst eq "" || [get_property $path slack] < [get_property [lindex $worst 0] slack]} { set worst [list $path $group] }
        }
        if {$worst eq ""} { error "no $check path in $mode mode at $corner" }
        lassign $worst path group
        lappend lines [format "%-6s %-5s %-5s %-2s %8.1f ps  %-13s %s -> %s" $::when $mode $check $corner \
            [get_property $path slack] [string map {" " _} $group] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $lines
}

# With PATHS_THROUGH (patterns of cell names), also the worst paths through
# the outputs of those cells.
proc worst_through {mode} {
    set pins [get_pins -quiet [lmap pattern $::env(PATHS_THROUGH) { string cat $pattern /Y }]]
    lappend pins {*}[get_pins -quiet [lmap pattern $::env(PATHS_THROUGH) { string cat $pattern /QN }]]
    if {![llength $pins]} { error "no cell matches PATHS_THROUGH" }
    set lines {}
    foreach {check delay scene corner} {setup max slow SS hold min slow SS hold min fast FF} {
        set path ""
        foreach candidate [find_timing_paths -through $pins -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
        }
        if {$path eq ""} { error "no $check path through the ECO cells in $mode mode at $corner" }
        lappend lines [format "%-6s %-5s %-5s %-2s %8.1f ps  %-13s %s -> %s" "$::when*" $mode $check $corner \
            [get_property $path slack] through_new [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $lines
}
set through [expr {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""}]

read_sdc constraints/dre_top_func.sdc
set_propagated_clock [all_clocks]
set lines [worst_paths func]
if {$through} { lappend lines {*}[worst_through func] }
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
lappend lines {*}[worst_paths shift]
if {$through} { lappend lines {*}[worst_through shift] }

set report [open $output w]
foreach line $lines {
    puts "PATH $line"
    puts $report $line
}
close $report
