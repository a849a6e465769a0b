source scripts/load_timing.tcl
source scripts/clock_offsets.tcl

set insertion_limit 350.0
set skew_limit 80.0
set misses 0
set sinks [clock_sinks]
set grouped [offset_instances]

# INSERTION DELAY, clk_core
# Late arrival, so the 5% derate counts against the limit.
set worst {}
set worst_delay -1e30
foreach sink $sinks {
    if {[dict get $sink clock] ne "clk_core"} continue
    if {[dict get $sink late] > $worst_delay} {
        set worst_delay [dict get $sink late]
        set worst [dict get $sink pin]
    }
}
if {$worst eq ""} {
    puts "ERROR no clk_core sink"
    exit 2
}
figure clk_core_insertion_ps $worst_delay
puts "NOTE latest clk_core sink $worst"
if {$worst_delay > $insertion_limit} {
    puts [format "MISS clk_core insertion %.1f ps over %.0f ps" $worst_delay $insertion_limit]
    incr misses
}

# SKEW PER CLOCK
# Flops outside the scheduled groups, at the midway arrival.
set arrivals {}
foreach sink $sinks {
    if {[dict get $sink macro] || [dict exists $grouped [dict get $sink instance]]} continue
    dict lappend arrivals [dict get $sink clock] [list [dict get $sink middle] [dict get $sink pin]]
}
foreach clock [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] early_time early_pin
    lassign [lindex $sorted end] late_time late_pin
    set skew [expr {$late_time - $early_time}]
    figure ${clock}_skew_ps $skew
    puts [format "NOTE %s: %d flops, earliest %.1f ps at %s, latest %.1f ps at %s" \
        $clock [llength $sorted] $early_time $early_pin $late_time $late_pin]
    if {$skew > $skew_limit} {
        puts [format "MISS %s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
        incr misses
    }
}
foreach clock {clk_core clk_fab pclk} {
    if {![dict exists $arrivals $clock]} {
        puts "MISS no flops found on $clock"
        incr misses
    }
}

verdict $misses
