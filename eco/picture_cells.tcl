source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The cells that the ECO added, from its log, highlighted over the placed
# cells around them.
set channel [open $::env(PICTURE_LOG)]
set names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^ECO1 added: (\S+)} $line -> name]} { lappend names $name }
}
close $channel
if {![llength $names]} { error "no added cells in $::env(PICTURE_LOG)" }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    select -type Inst -name $name -highlight 0
}
set margin [expr {4 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {double($value) / $dbu}
}]
puts "PICTURE [llength $names] cells in [join $area { }] um"

set hidden {Nets/Signal Nets/Reset Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins}
save_image -area $area -width 640 {*}[concat {*}[lmap name $hidden { list -display_option [list $name false] }]] \
    $::env(PICTURE_DIR)/eco_cells.png
