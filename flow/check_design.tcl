source flow/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_timing_libraries
read_db $build_dir/$stage.odb
set misses 0

proc report {ok text} {
    puts [expr {$ok ? "ok    $text" : "MISS  $text"}]
    if {!$ok} { incr ::misses }
}

# EVERY NAME IN THE SDC MATCHES
# Queries and exceptions are recorded as the SDC runs.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [::recorded_COMMAND {*}$args]
        if {"-quiet" ni $args && ![llength $result]} { lappend ::empty_queries "COMMAND $args" }
        return $result
    }]
}
set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        ::recorded_COMMAND {*}$args
    }]
}
read_sdc constraints/dre_top_$mode.sdc
source $platform_dir/setRC.tcl
report [expr {![llength $empty_queries]}] "SDC queries that match nothing: [llength $empty_queries] [lrange $empty_queries 0 2]"

# Each exception must cover timed paths: the same starts and ends are
# searched for setup paths.
foreach exception $exceptions {
    lassign $exception command words
    set search {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-from -to -through}} {
            lappend search $word [lindex $words [incr index]]
        }
    }
    set paths [find_timing_paths {*}$search -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set label {}
    foreach word $words {
        foreach item $word {
            if {[string match _*_p_* $item]} {
                lappend label [expr {[catch {get_full_name $item} name] ? [get_name $item] : $name}]
            } else {
                lappend label $item
            }
        }
    }
    report [expr {[llength $paths] > 0}] "$command $label covers timed paths"
}

# EVERY ENDPOINT IS CONSTRAINED
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose }
file mkdir $build_dir/reports
set file [open $build_dir/reports/${stage}_${mode}_unconstrained.txt w]
puts $file $setup_report
close $file
set count [expr {[regexp {There (?:is|are) (\d+) unconstrained} $setup_report -> number] ? $number : 0}]
report [expr {![string match -nocase "*unconstrained*" $setup_report]}] \
    "unconstrained endpoints: $count (list in $build_dir/reports/${stage}_${mode}_unconstrained.txt)"
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_report]
report [expr {![llength $warnings]}] "timing setup warnings: [llength $warnings] [lrange $warnings 0 2]"

# EVERY SUPPLY PIN IS CONNECTED
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
report [expr {!$open}] "supply pins without a net: $open"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    report [expr {!$failed}] "power grid of $net [expr {$failed ? "($message)" : "connected"}]"
}

# MACROS ARE LEGAL
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set clear 1
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { set clear 0 }
    }
    report [expr {$inside && $clear && [$inst isFixed]}] "macro [$inst getName] inside the die, fixed, overlapping nothing"
}

puts "DESIGN CHECK [expr {$misses ? "FAIL" : "PASS"}] ($misses misses)"
exit [expr {$misses ? 1 : 0}]
