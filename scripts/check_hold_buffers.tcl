source scripts/load_layout.tcl

set hold_limit 8.0

# SPARE CELLS
# Spares are unused until an ECO takes them, so they count neither as cells
# nor as hold buffers, though the kit holds buffers and delay cells.
proc spare {inst} {
    expr {[info exists ::spare_prefix] && $::spare_prefix ne "" && [string first $::spare_prefix [$inst getName]] == 0}
}

# TAKEN FOR HOLD
# A metal-only change repairs hold with spare buffers and delay cells. Its
# map (SPARE_MAP: cell, pin, net and function) says which, by a function
# that mentions hold, and those count as hold buffers.
set hold_spares [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    if {[catch {open $::env(SPARE_MAP)} channel]} {
        puts "ERROR cannot read SPARE_MAP: $channel"
        exit 2
    }
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(\S.*)$} $line -> cell function]} {
            puts "ERROR $::env(SPARE_MAP):$line_number is not cell, pin, net and function: $line"
            exit 2
        }
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $cell]] }
        if {$inst eq "NULL"} {
            puts "ERROR $::env(SPARE_MAP):$line_number names $cell, which the layout lacks"
            exit 2
        }
        if {[spare $inst] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [string match -nocase *hold* $function]} {
            dict set hold_spares $inst 1
        }
    }
    close $channel
}

# CLOCK NETWORK
# Every cell that drives a clock pin, traced back from the pins through
# buffers, inverters and clock muxes to the flops or ports. Tracing stops at
# sequential cells, whose clock pins are themselves sinks.
proc sequential {master} { expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} }
set queue {}
foreach inst [$block getInsts] {
    if {![sequential [$inst getMaster]] || [spare $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[sequential [$driver getMaster]] || [info exists clock_side($driver)]} continue
        set clock_side($driver) 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
puts "NOTE [array size clock_side] cells in the clock network"

# DATA BUFFERS
# Hold repair names its cells hold<N>. Every other buffer or delay cell on a
# data net must come from synthesis (hierarchical names) or from another
# repair, so that a change of naming shows as an error, not as 0%.
set hold_pattern {^hold[0-9]+$}
set known_pattern {^(rebuffer|fanout|input|output|load_slew|split|remap|clone|wire|max_length|clkgate)[_0-9]}
set synthesized_pattern {[.$]|^_[0-9]+_$}

set total 0.0
set hold_area 0.0
set hold_count 0
set unknown {}
set spares 0
foreach inst [logic_cells] {
    if {[spare $inst] && ![dict exists $hold_spares $inst]} {
        incr spares
        continue
    }
    set master [$inst getMaster]
    set area [master_area $master]
    set total [expr {$total + $area}]
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]]} continue
    set name [$inst getName]
    if {[regexp $hold_pattern $name] || [string match HB* [$master getName]] || [dict exists $hold_spares $inst]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    } elseif {![info exists clock_side($inst)] && ![regexp $known_pattern $name] && ![regexp $synthesized_pattern $name]} {
        lappend unknown "$name ([$master getName])"
    }
}
if {[llength $unknown]} {
    puts "ERROR [llength $unknown] buffers of unknown origin, such as [lrange $unknown 0 4]"
    exit 2
}
if {$spares} { puts "NOTE $spares spare cells left out" }
if {[dict size $hold_spares]} { puts "NOTE [dict size $hold_spares] spare cells taken for hold, counted as hold cells" }
set share [expr {100.0 * $hold_area / $total}]
puts [format "NOTE %d hold cells, %.1f of %.1f um2 of cells" $hold_count $hold_area $total]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
set misses [expr {$share >= $hold_limit}]
if {$misses} { puts [format "MISS hold cells take %.2f%% of the cell area, not under %.0f%%" $share $hold_limit] }
verdict $misses
