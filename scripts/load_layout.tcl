source flow/settings.tcl

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "ERROR no readable CHECK_DEF: [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {unset}}]"
    exit 2
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

# A bad input for the checks' own tests is made here from the good one.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} { source $::env(CHECK_DAMAGE) }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "NOTE [file tail $::env(CHECK_DEF)], [llength [$block getInsts]] instances"

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Taps, endcaps, fill and decap carry no logic.
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Standard cells with logic, macros aside.
proc logic_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        lappend found $inst
    }
    if {![llength $found]} {
        puts "ERROR no standard cells in the design"
        exit 2
    }
    return $found
}

proc verdict {misses} {
    puts [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]
    exit [expr {$misses ? 1 : 0}]
}
