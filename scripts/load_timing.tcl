source flow/settings.tcl

# INPUTS
proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 2
    }
    return $::env($name)
}

set def_file [need_env CHECK_DEF]
set mode [need_env CHECK_MODE]        ;# func or shift
set corner [need_env CHECK_CORNER]    ;# ss or ff
foreach file [list $def_file constraints/dre_top_$mode.sdc] {
    if {![file readable $file]} {
        puts "ERROR $file cannot be read"
        exit 2
    }
}

# CORNER LIBRARIES
# The macros have a typical view only, which serves both corners.
set corner_tag [dict get {ss SS ff FF} $corner]
set corner_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz SIMPLE_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib} {
        lappend corner_libs $lib_dir/asap7sc7p5t_[format [subst $group] $corner_tag]
    }
}
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# A bad input for the checks' own tests is made here from the good one.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} { source $::env(CHECK_DAMAGE) }

# CONSTRAINTS
# In shift mode the constraints hold the scan flops' SE pins rather than
# scan_en, so the clock gates pass scan_clk to the pclk banks.
read_sdc constraints/dre_top_$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed design is timed on a SPEF, normally the flow's own extraction of
# the corner; one older than the layout is refused. A placed design is
# estimated, with clock wires on the lowest clock layer, where the router
# puts them.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        puts "ERROR $::env(CHECK_SPEF) cannot be read"
        exit 2
    }
    if {[file mtime $::env(CHECK_SPEF)] < [file mtime $def_file]} {
        puts "ERROR $::env(CHECK_SPEF) is older than [file tail $def_file]"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed_nets > 0} {
    puts "ERROR the layout is routed and no SPEF is given"
    exit 2
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "NOTE [file tail $def_file], mode $mode, corner $corner_tag, parasitics $parasitics"

# CLOCK SINKS
# Each register clock pin and macro clock pin with its clock, and the rising
# arrival at it: late (insertion) and midway between early and late, which
# takes the OCV derates out again. Clock gates are no sinks.
proc clock_sinks {} {
    set sinks {}
    set pins [all_registers -edge_triggered -clock_pins]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set macros [$inst getName] 1
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
    }
    foreach pin [lsort -unique $pins] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} continue
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clocks] == 0} continue
        if {[llength $clocks] > 1} {
            puts "ERROR [get_full_name $pin] is reached by $clocks"
            exit 2
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            puts "ERROR no clock arrival at [get_full_name $pin]: '$early' '$late'"
            exit 2
        }
        lappend sinks [dict create pin [get_full_name $pin] instance [get_full_name $inst] master $master \
            macro [dict exists $macros [get_full_name $inst]] clock [lindex $clocks 0] \
            late $late middle [expr {($early + $late) / 2.0}]]
    }
    if {![llength $sinks]} {
        puts "ERROR no clock sinks found"
        exit 2
    }
    return $sinks
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc figure {name value} { puts [format "FIGURE %s %.1f" $name $value] }

proc verdict {misses} {
    puts [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]
    exit [expr {$misses ? 1 : 0}]
}
