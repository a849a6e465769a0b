source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The spares that the change took and the nets it made, from its log,
# highlighted over the cells around them.
set channel [open $::env(PICTURE_LOG)]
set cells {}
set nets {}
while {[gets $channel line] >= 0} {
    if {[regexp {^ECO2 taken: (\S+)} $line -> name]} { lappend cells $name }
    if {[regexp {^ECO2 net: (\S+) made} $line -> name]} { lappend nets $name }
}
close $channel
if {![llength $cells] || ![llength $nets]} { error "no taken spares or new nets in $::env(PICTURE_LOG)" }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
proc grow {box} {
    set ::x0 [expr {min($::x0, [$box xMin])}]
    set ::y0 [expr {min($::y0, [$box yMin])}]
    set ::x1 [expr {max($::x1, [$box xMax])}]
    set ::y1 [expr {max($::y1, [$box yMax])}]
}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    grow [$inst getBBox]
    select -type Inst -name $name -highlight 0
}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the layout" }
    foreach iterm [$net getITerms] { grow [[$iterm getInst] getBBox] }
    select -type Net -name $name -highlight 1
}
set margin [expr {3 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {double($value) / $dbu}
}]
puts "PICTURE [llength $cells] cells and [llength $nets] nets in [join $area { }] um"

set hidden {Nets/Signal Nets/Reset Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins}
save_image -area $area -width 720 {*}[concat {*}[lmap name $hidden { list -display_option [list $name false] }]] \
    $::env(PICTURE)
