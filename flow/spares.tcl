source flow/settings.tcl
load_stage 7_cts

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
proc micron {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ ""} $name }

foreach setting {spare_prefix spare_kit spare_ties spare_logic_groups spare_port_groups spare_port_span spare_control_weight spare_control_logic spare_port_inset} {
    if {![info exists $setting]} { error "the settings give no $setting" }
}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [plain [$inst getName]]]} { error "the placed database already holds [$inst getName]" }
}

# OBSTRUCTIONS
# A group centre stays this far outside each macro's halo and the keep-out,
# so that the group's cells land in rows beside them.
set clearance 3.0
set obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [expr {$macro_halo + $clearance}]
    lappend obstructions [list [expr {[micron [$box xMin]] - $grow}] [expr {[micron [$box yMin]] - $grow}] \
        [expr {[micron [$box xMax]] + $grow}] [expr {[micron [$box yMax]] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstructions [list [expr {[micron [$box xMin]] - $clearance}] [expr {[micron [$box yMin]] - $clearance}] \
        [expr {[micron [$box xMax]] + $clearance}] [expr {[micron [$box yMax]] + $clearance}]]
}
set core_box [list [expr {[micron [$core xMin]] + $clearance}] [expr {[micron [$core yMin]] + $clearance}] \
    [expr {[micron [$core xMax]] - $clearance}] [expr {[micron [$core yMax]] - $clearance}]]
puts "SPARES [llength $obstructions] obstructions (macros with halo, blockages)"

# Moves a point out of every obstruction, to the nearest of its edges, and
# into the core.
proc clear_of_obstructions {x y} {
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach box $::obstructions {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set steps [list [expr {$x - $x0}] x $x0 [expr {$x1 - $x}] x $x1 [expr {$y - $y0}] y $y0 [expr {$y1 - $y}] y $y1]
            lassign [lsort -real -index 0 -stride 3 $steps] distance axis value
            if {$axis eq "x"} { set x $value } else { set y $value }
            set moved 1
        }
        lassign $::core_box cx0 cy0 cx1 cy1
        set x [expr {min(max($x, $cx0), $cx1)}]
        set y [expr {min(max($y, $cy0), $cy1)}]
        if {!$moved} { return [list $x $y] }
    }
    error "no clear place near $x $y"
}

# LOGIC CELLS IN BINS
# Every placed standard cell counts, in bins of 2 um, control logic at its
# weight.
set bin 2.0
set weights [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} continue
    set box [$inst getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    set weight 1
    set name [plain [$inst getName]]
    foreach pattern $spare_control_logic {
        if {[string match $pattern $name]} { set weight $spare_control_weight ; break }
    }
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    dict incr weights $key $weight
    incr logic_cells
}
set points {}
dict for {key weight} $weights {
    lassign $key i j
    lappend points [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $weight]
}
puts "SPARES $logic_cells logic cells in [llength $points] bins"

# PORT GROUPS
# Each port group's spares sit inside the core opposite its pins' centre. A
# group whose pins run along more than spare_port_span of the edge is cut
# into parts of equal pin count, one set of spares each.
set fixed {}
foreach {group patterns} $spare_port_groups {
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        set box [$bterm getBBox]
        lappend pins [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    if {![llength $pins]} { error "port group $group matches no port" }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x > $span_y ? 0 : 1}]
    set parts [expr {max(1, int(ceil(max($span_x, $span_y) / $spare_port_span)))}]
    set pins [lsort -real -index $axis $pins]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $pins] / $parts}]
        set last [expr {($part + 1) * [llength $pins] / $parts - 1}]
        set share [lrange $pins $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $share { lindex $pin 0 }]] / [llength $share]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $share { lindex $pin 1 }]] / [llength $share]}]
        lassign [list [expr {[micron [$core xMin]] + $spare_port_inset}] [expr {[micron [$core yMin]] + $spare_port_inset}] \
            [expr {[micron [$core xMax]] - $spare_port_inset}] [expr {[micron [$core yMax]] - $spare_port_inset}]] ix0 iy0 ix1 iy1
        set x [expr {min(max($x, $ix0), $ix1)}]
        set y [expr {min(max($y, $iy0), $iy1)}]
        lappend fixed [list $group {*}[clear_of_obstructions $x $y]]
    }
}

# LOGIC GROUPS BY WEIGHTED K-MEANS
# The port groups are fixed centres, so no logic group is spent beside them.
# Seeds go one at a time to the bin that adds the most weighted squared
# distance, which is deterministic.
proc nearest {x y centres} {
    set best 1e30
    set index -1
    set i 0
    foreach centre $centres {
        set dx [expr {$x - [lindex $centre 0]}]
        set dy [expr {$y - [lindex $centre 1]}]
        set d [expr {$dx * $dx + $dy * $dy}]
        if {$d < $best} { set best $d ; set index $i }
        incr i
    }
    list $index $best
}

set centres [lmap site $fixed { lrange $site 1 2 }]
set port_count [llength $centres]
for {set k 0} {$k < $spare_logic_groups} {incr k} {
    set best -1
    set pick {}
    foreach point $points {
        lassign $point x y weight
        set score [expr {$weight * [lindex [nearest $x $y $centres] 1]}]
        if {$score > $best} { set best $score ; set pick [list $x $y] }
    }
    lappend centres $pick
}
for {set round 0} {$round < 30} {incr round} {
    set sum_x [lrepeat [llength $centres] 0.0]
    set sum_y [lrepeat [llength $centres] 0.0]
    set sum_w [lrepeat [llength $centres] 0.0]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest $x $y $centres] 0]
        lset sum_x $index [expr {[lindex $sum_x $index] + $weight * $x}]
        lset sum_y $index [expr {[lindex $sum_y $index] + $weight * $y}]
        lset sum_w $index [expr {[lindex $sum_w $index] + $weight}]
    }
    set shift 0.0
    for {set i $port_count} {$i < [llength $centres]} {incr i} {
        if {[lindex $sum_w $i] == 0} continue
        set x [expr {[lindex $sum_x $i] / [lindex $sum_w $i]}]
        set y [expr {[lindex $sum_y $i] / [lindex $sum_w $i]}]
        set shift [expr {max($shift, abs($x - [lindex $centres $i 0]) + abs($y - [lindex $centres $i 1]))}]
        lset centres $i [list $x $y]
    }
    if {$shift < 0.05} break
}
puts [format "SPARES k-means ended after %d rounds, last shift %.2f um" [expr {$round + 1}] $shift]

set sites $fixed
for {set i $port_count} {$i < [llength $centres]} {incr i} {
    lappend sites [list logic {*}[clear_of_obstructions {*}[lindex $centres $i]]]
}

# GROUPS
# A group's cells start in a block of rows around its site, and detailed
# placement then puts them on free sites with every other cell locked.
proc add_cell {master name} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    if {$inst eq "NULL"} { error "cannot make cell $name" }
    return $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

set site_width_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set spares {}
set group 0
foreach site $sites {
    lassign $site kind x y
    set tag [format "%sg%02d" $spare_prefix $group]

    set ties {}
    foreach {tie master count} $spare_ties {
        for {set i 0} {$i < $count} {incr i} { lappend ties [add_cell $master ${tag}_${tie}_$i] $tie }
    }
    set low_nets {}
    set i 0
    foreach {inst tie} $ties {
        if {$tie ne "tielo"} continue
        set net [odb::dbNet_create $block ${tag}_lo$i]
        [$inst findITerm L] connect $net
        lappend low_nets $net
        incr i
    }
    if {![llength $low_nets]} { error "the settings give a group no tielo cell" }

    set cells [dict keys $ties]
    set input 0
    foreach {spare master count} $spare_kit {
        for {set i 0} {$i < $count} {incr i} {
            set inst [add_cell $master ${tag}_${spare}_$i]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [lindex $low_nets [expr {$input % [llength $low_nets]}]]
                incr input
            }
            lappend cells $inst
        }
    }

    # Flops stay free of the flag: the tree builder stops on a flagged flop.
    foreach net $low_nets { $net setDoNotTouch 1 }
    set columns 6
    set column 0
    set row 0
    set cursor 0
    set x0 [expr {round(($x - 2.5) * $dbu / $site_width_dbu) * $site_width_dbu}]
    set y0 [expr {round(($y - 0.5) * $dbu / $row_height_dbu) * $row_height_dbu}]
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        $inst setLocation [expr {$x0 + $cursor}] [expr {$y0 + $row * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        incr column
        if {$column == $columns} { set column 0 ; set cursor 0 ; incr row }
    }
    puts [format "SPARES group %02d %-6s site %7.2f %7.2f, %d cells, %d inputs on %d tie nets" \
        $group $kind $x $y [llength $cells] $input [llength $low_nets]]
    lappend spares {*}$cells
    incr group
}

global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# RECORD
set area 0.0
set moved 0.0
set report [open $build_dir/reports/7_spares.txt w]
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    lassign [$inst getLocation] x y
    puts $report [format "%-28s %-22s %9.3f %9.3f" [$inst getName] [$master getName] [micron $x] [micron $y]]
}
close $report
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} { incr cells }
}
puts [format "SPARES %d groups, %d spare cells (%.2f%% of %d standard cells), %.2f um2" \
    $group [llength $spares] [expr {100.0 * [llength $spares] / $cells}] $cells $area]

save_stage 7_spares
