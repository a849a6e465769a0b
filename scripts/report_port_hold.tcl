# Func-mode hold slack at one corner on every port that matches
# HOLD_PORTS, from the routed DEF and its SPEF, one corner a session, with
# propagated clocks: for an input the worst hold path from it, for an
# output the worst hold path to it. Beside it, the clock arrival of the
# registers on those ports against the mean of all registers of the clock.
# A report for the integration notes and the run records; it fails when a
# port that a tie cell does not drive has no hold path, or an input is
# missing.
source flow/settings.tcl

foreach name {HOLD_DEF HOLD_SPEF HOLD_CORNER HOLD_OUT HOLD_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 2
    }
}
set corner $::env(HOLD_CORNER)
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dre_top_func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(HOLD_OUT) w]
puts $report "func hold slack at $corner, ps, by port"
set groups {}
set missing {}
set constant {}
foreach port [lsort -dictionary [lmap port [get_ports $::env(HOLD_PORTS)] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        # An output that a tie cell drives has no path: it is counted apart.
        set source {}
        if {$direction eq "output"} { set source [source_of [[[ord::get_db_block] findBTerm $port] getNet]] }
        if {[lindex $source 0] eq "cell" && [string match TIE* [[[lindex $source 1] getMaster] getName]]} {
            lappend constant $port
        } else {
            lappend missing $port
        }
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set register [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    puts $report [format "%-28s %-6s %8.1f  %s" $port $direction $slack $register]
    regexp {^([a-z]+[0-9]*)_} $port -> prefix
    dict lappend groups "$prefix $direction" [list $slack $port]
}
set status 0
dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] worst where
    set line [format "FIGURE hold %-14s ports %4d  worst %7.1f ps at %s  median %7.1f ps" $group [llength $sorted] $worst $where \
        [lindex $sorted [expr {[llength $sorted] / 2}] 0]]
    puts $line
    puts $report $line
}

set line "FIGURE constant outputs without a hold path: [llength $constant]"
puts $line
puts $report $line

# Arrival of the port registers against the mean of all registers of the
# clock, midway between early and late.
proc arrival {pin} { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0} }
set all [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : [arrival $pin]}
}]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set registers {}
foreach port [get_ports $::env(HOLD_PORTS)] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
    }
}
set offsets [lmap cell [dict keys $registers] { expr {[arrival [get_pins $cell/CLK]] - $mean} }]
set sorted [lsort -real $offsets]
set line [format "FIGURE port registers %d, arrival against the mean of %d clk_core registers (%.1f ps): min %+.1f mean %+.1f max %+.1f ps" \
    [llength $sorted] [llength $all] $mean [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
puts $line
puts $report $line
close $report
if {[llength $missing]} {
    puts "ERROR no hold path on [llength $missing] ports: [lrange $missing 0 5]"
    exit 1
}
puts PASS
