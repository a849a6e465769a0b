source flow/settings.tcl

# INPUTS
foreach name {LATENCY_DEF LATENCY_SPEF LATENCY_CORNER LATENCY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 2
    }
}
set corner $::env(LATENCY_CORNER)
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LATENCY_DEF)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dre_top_func.sdc
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers whose D or SI an input reaches, or whose output reaches an
# output, through combinational cells only.
proc sequential {inst} { expr {[$inst findITerm CLK] ne "NULL"} }

proc registers_after {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[sequential $inst]} {
            if {[[$iterm getMTerm] getName] in {D SI}} { lappend found $inst }
            continue
        }
        if {$depth > 40} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc registers_before {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[sequential $inst]} { return [list $inst] }
        if {$depth > 40} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[registers_before [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set port_groups {
    clk_core {dfi*}
    clk_fab  {s_axis_* m_axis_*}
    pclk     {apb_*}
}
set block [ord::get_db_block]
set report [open $::env(LATENCY_OUT) w]
puts $report "corner $corner, arrival midway between early and late, in ps"
dict for {clock patterns} $port_groups {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend registers {*}[registers_after $net]
        } else {
            lappend registers {*}[registers_before $net]
        }
    }
    set arrivals {}
    foreach inst [lsort -unique $registers] {
        set pin [get_pins [$inst getName]/CLK]
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $arrivals]} {
        puts "ERROR no $clock registers on the ports $patterns"
        exit 2
    }
    set sorted [lsort -real $arrivals]
    puts $report [format "%-8s port registers %4d  min %6.1f  mean %6.1f  max %6.1f" $clock [llength $sorted] \
        [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

# LATEST SINK
# Late arrival at every register and macro clock pin of each clock.
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
}
foreach clock {clk_core clk_fab pclk} {
    set latest -1e30
    set where ""
    foreach pin $sinks {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && $late > $latest} {
            set latest $late
            set where [get_full_name $pin]
        }
    }
    if {$where eq ""} {
        puts "ERROR no $clock sink"
        exit 2
    }
    puts $report [format "%-8s latest sink %6.1f (late) at %s" $clock $latest $where]
}
close $report
puts [exec cat $::env(LATENCY_OUT)]
puts PASS
