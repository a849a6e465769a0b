source scripts/load_timing.tcl
source scripts/clock_offsets.tcl

set misses 0
set sinks [clock_sinks]
set grouped [offset_instances]
foreach sink $sinks { set sink_of([dict get $sink pin]) $sink }

# ACHIEVED AGAINST PLAN
# Each sink's midway arrival less the mean of its reference flops, which
# leave out the macros and every planned group.
dict for {group plan} $offset_plan {
    set planned [dict get $plan planned]
    foreach {pin pattern} [dict get $plan sinks] {
        if {![info exists sink_of($pin)]} {
            puts "ERROR $pin is no clock sink in this design"
            exit 2
        }
        set sink $sink_of($pin)
        set reference {}
        foreach other $sinks {
            if {[dict get $other macro] || [dict exists $grouped [dict get $other instance]]} continue
            if {[dict get $other clock] ne [dict get $sink clock]} continue
            if {[string match $pattern [dict get $other instance]]} { lappend reference [dict get $other middle] }
        }
        if {![llength $reference]} {
            puts "ERROR no reference flops match $pattern"
            exit 2
        }
        set achieved [expr {[dict get $sink middle] - [mean $reference]}]
        set name offset_${group}_[lindex [split $pin .] 0]
        figure ${name}_ps $achieved
        puts [format "NOTE %s %s: arrival %.1f ps, %d reference flops at %.1f ps mean, planned %d ps" \
            $group $pin [dict get $sink middle] [llength $reference] [mean $reference] $planned]
        if {abs($achieved) > $offset_limit} {
            puts [format "MISS %s offset %.1f ps beyond %.0f ps" $pin $achieved $offset_limit]
            incr misses
        }
        if {abs($achieved - $planned) > $offset_tolerance} {
            puts [format "MISS %s offset %.1f ps is %.1f ps from the plan of %d ps" $pin $achieved \
                [expr {$achieved - $planned}] $planned]
            incr misses
        }
    }
}

verdict $misses
