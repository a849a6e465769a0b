source scripts/load_timing.tcl

set spread_limit 30.0
set misses 0
set sinks [clock_sinks]
foreach sink $sinks { set sink_of([dict get $sink instance]) $sink }

# PORTS WITH A BUDGET
# Clock ports, the asynchronous inputs (bounded without clock latency) and
# the test controls held by case analysis have no budget against a clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set skipped [concat $clock_ports $asynchronous_inputs scan_mode scan_en]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $skipped ? [continue] : $port} }]
set outputs [all_outputs]

# REGISTERS ON PORT PATHS
# Capture side from the timer's paths, so that case analysis and disabled
# checks count; launch side from the fan-in of the outputs.
set on_port {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $inst]} { dict set on_port [get_full_name $inst] input }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    dict set on_port [get_full_name [get_cells -of_objects $pin]] output
}
puts "NOTE [dict size $on_port] instances on port paths"

# SPREAD PER CLOCK
# Midway arrival at each register against the mean of its clock. Macros are
# listed, not judged.
set arrivals {}
dict for {inst side} $on_port {
    if {![info exists sink_of($inst)]} continue
    set sink $sink_of($inst)
    if {[dict get $sink macro]} {
        puts "NOTE macro $inst on a port path, not judged"
        continue
    }
    dict lappend arrivals [dict get $sink clock] [list [dict get $sink middle] $inst]
}
if {![dict size $arrivals]} {
    puts "ERROR no register on a port path"
    exit 2
}
foreach clock [lsort [dict keys $arrivals]] {
    set registers [dict get $arrivals $clock]
    set average [mean [lmap register $registers { lindex $register 0 }]]
    set worst 0.0
    set worst_name ""
    foreach register $registers {
        lassign $register time name
        if {abs($time - $average) > $worst} {
            set worst [expr {abs($time - $average)}]
            set worst_name $name
        }
    }
    figure port_spread_${clock}_${mode}_${corner}_ps $worst
    puts [format "NOTE %s: %d registers, mean %.1f ps, farthest %s" $clock [llength $registers] $average $worst_name]
    if {$worst > $spread_limit} {
        puts [format "MISS %s port registers %.1f ps from their mean, over %.0f ps" $clock $worst $spread_limit]
        incr misses
    }
}

verdict $misses
