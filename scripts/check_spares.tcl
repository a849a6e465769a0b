source scripts/load_layout.tcl

set misses 0
set shown [dict create]
# At most ten lines of each kind, so that a wholesale fault stays readable.
proc miss {kind text} {
    incr ::misses
    dict incr ::shown $kind
    set count [dict get $::shown $kind]
    if {$count <= 10} { puts "MISS $text" }
}
proc um {value} { expr {double($value) / $::dbu} }
proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc sequential {master} { expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} }
proc finish {} {
    dict for {kind count} $::shown {
        if {$count > 10} { puts "MISS [expr {$count - 10}] more misses of kind $kind, not shown" }
    }
    verdict $::misses
}

# PLAN
foreach setting {spare_prefix spare_kit spare_ties spare_logic_groups spare_port_groups spare_reach macro_halo} {
    if {![info exists $setting]} { miss settings "the settings give no $setting" }
}
if {$misses} finish
if {$spare_prefix eq ""} { miss settings "spare_prefix is empty" }
if {![string is integer -strict $spare_logic_groups] || $spare_logic_groups <= 0} {
    miss settings "spare_logic_groups is '$spare_logic_groups', not a positive count"
}
if {[llength $spare_port_groups] % 2} { miss settings "spare_port_groups is not a list of name and pattern pairs" }
if {![string is double -strict $spare_reach] || $spare_reach <= 0} { miss settings "spare_reach is '$spare_reach', not a positive length" }
if {[info exists spare_port_span] && (![string is double -strict $spare_port_span] || $spare_port_span <= 0)} {
    miss settings "spare_port_span is '$spare_port_span', not a positive length"
}
set tielo_count 0
foreach {setting triples} [list spare_kit $spare_kit spare_ties $spare_ties] {
    if {![llength $triples] || [llength $triples] % 3} { miss settings "$setting is not a list of kind, master and count triples" ; continue }
    foreach {kind master count} $triples {
        if {![string is integer -strict $count] || $count <= 0} { miss settings "$setting plans '$count' of $kind" }
        if {[[ord::get_db] findMaster $master] eq "NULL"} { miss settings "$setting names $master, which no library holds" }
        if {$kind eq "tielo" && [string is integer -strict $count]} { incr tielo_count $count }
    }
}
if {!$tielo_count} { miss settings "spare_ties plans no tielo cell" }
if {$misses} finish

# A port group gets one group of spares for every spare_port_span of edge,
# or part of one, that its pins run along.
set port_group_count 0
foreach {port_group patterns} $spare_port_groups {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { miss settings "port group $port_group matches no port" ; continue }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set parts 1
    if {[info exists spare_port_span]} { set parts [expr {max(1, int(ceil($span / $spare_port_span)))}] }
    incr port_group_count $parts
}
if {$misses} finish
set group_count [expr {$spare_logic_groups + $port_group_count}]
set planned [dict create]
for {set group 0} {$group < $group_count} {incr group} {
    foreach {kind master count} [concat $spare_kit $spare_ties] {
        for {set i 0} {$i < $count} {incr i} {
            dict set planned [format "%sg%02d_%s_%d" $spare_prefix $group $kind $i] [list $group $kind $master]
        }
    }
}
puts "NOTE plan of $group_count groups ($spare_logic_groups for logic, $port_group_count for ports), [dict size $planned] spare cells"

# SPARES IN THE LAYOUT
set core [$block getCoreArea]
set found [dict create]
set group_of [dict create]
set spares [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $spare_prefix $name] != 0} continue
    dict set spares $inst 1
    if {![dict exists $planned $name]} { miss unplanned "$name is named as a spare but is not in the plan" ; continue }
    dict set found $name $inst
    dict set group_of $inst [lindex [dict get $planned $name] 0]
    set area [expr {$area + [master_area [$inst getMaster]]}]
}

set missing [dict create]
dict for {name plan} $planned {
    lassign $plan group kind master
    if {![dict exists $found $name]} { dict lappend missing $group $name ; continue }
    set inst [dict get $found $name]
    if {[[$inst getMaster] getName] ne $master} { miss master "$name is a [[$inst getMaster] getName], planned $master" }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        miss placement "$name is [$inst getPlacementStatus], not placed"
    } else {
        lassign [corners [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            miss placement "$name lies outside the core"
        }
    }
}
dict for {group names} $missing {
    set planned_in_group [expr {[dict size $planned] / $group_count}]
    miss missing [format "group %02d lacks %d of its %d cells, such as %s" $group [llength $names] $planned_in_group [lindex $names 0]]
}

# CONNECTIONS
# An input must hang on a tielo net of its own group and nothing else may
# drive that net. A spare output must drive nothing.
set clock_pins {CLK clk rclk wclk}
dict for {name inst} $found {
    lassign [dict get $planned $name] group kind
    if {$kind in {tielo tiehi}} continue
    set flop [sequential [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set role [expr {$flop && $pin in {SI SE CLK} ? ($pin eq "CLK" ? "clock pin" : "scan pin") : "input"}]
            if {$net eq "NULL"} { miss open "$name/$pin is open" ; continue }
            set ties 0
            set drivers [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? [continue] : "port [$bterm getName]"} }]
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set source [$other getInst]
                if {[dict exists $group_of $source] && [dict get $group_of $source] == $group
                        && [lindex [dict get $planned [$source getName]] 1] eq "tielo"} {
                    incr ties
                } else {
                    lappend drivers [$source getName]
                }
            }
            if {[llength $drivers]} {
                miss driven "$name/$pin ($role) is on [$net getName], driven by [lrange $drivers 0 2], not only by a tielo cell of group [format %02d $group]"
            } elseif {!$ties} {
                miss driven "$name/$pin ($role) is on [$net getName], which nothing drives"
            }
            if {[$net getSigType] eq "CLOCK"} { miss clock "$name/$pin is on [$net getName], a clock net" }
            foreach other [$net getITerms] {
                if {[[$other getMTerm] getName] in $clock_pins && ![dict exists $group_of [$other getInst]]} {
                    miss clock "$name/$pin is on [$net getName], which also clocks [[$other getInst] getName]"
                    break
                }
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 0} { miss load "$name/$pin drives $loads loads on [$net getName]" }
        }
    }
}

# KEEP-OUT AND HALOS
set keepouts [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [corners [$blockage getBBox]]} }]
if {![llength $keepouts]} { miss keepout "the layout has no placement blockage to read the keep-out from" }
set halo [expr {round($macro_halo * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend halos [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
dict for {name inst} $found {
    if {![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { miss keepout "$name overlaps the keep-out" }
    }
    foreach {macro region} $halos {
        if {[overlaps $box $region]} { miss halo "$name overlaps $macro or its halo" }
    }
}

# GROUP CENTRES
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {inst member} $group_of {
        if {$member != $group || ![$inst isPlaced]} continue
        lassign [centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} { lappend centres $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

# LOGIC CELLS IN BINS
set bin 5.0
set cells 0
set unplaced 0
set flops {}
foreach inst [logic_cells] {
    incr cells
    if {[dict exists $spares $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { incr unplaced ; continue }
    lassign [centre [$inst getBBox]] x y
    lappend members([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $inst $x $y
    if {[sequential [$inst getMaster]]} { lappend flops $inst }
}
if {$unplaced} { puts "NOTE $unplaced logic cells are not placed and have no reach" }

# REACH
# Only the groups that can be nearest to some point of a bin are tried for
# its cells: those no farther from the bin than the least distance that
# covers the whole bin.
set reach [dict create]
set worst -1.0
set worst_cell ""
set worst_group ""
set beyond 0
if {![llength $centres]} {
    miss reach "no spare group is placed, so no cell has a group within reach"
} else {
    foreach key [array names members] {
        lassign [split $key ,] i j
        set x0 [expr {$i * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y0 [expr {$j * $bin}]
        set y1 [expr {$y0 + $bin}]
        set cover 1e30
        foreach {group cx cy} $centres {
            set far [expr {max(abs($cx - $x0), abs($cx - $x1)) + max(abs($cy - $y0), abs($cy - $y1))}]
            set cover [expr {min($cover, $far)}]
        }
        set candidates {}
        foreach {group cx cy} $centres {
            set near [expr {max(0.0, $x0 - $cx, $cx - $x1) + max(0.0, $y0 - $cy, $cy - $y1)}]
            if {$near <= $cover} { lappend candidates $group $cx $cy }
        }
        foreach {inst x y} $members($key) {
            set best 1e30
            foreach {group cx cy} $candidates {
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $group
                }
            }
            dict set reach $inst $best
            if {$best > $spare_reach} {
                incr beyond
                miss reach [format "%s is %.2f um from the nearest group centre (group %02d), over %.1f um" [$inst getName] $best $nearest $spare_reach]
            }
            if {$best > $worst} {
                set worst $best
                set worst_cell [$inst getName]
                set worst_group $nearest
            }
        }
    }
}

# FLOPS BY CLOCK DOMAIN
# With timing loaded a flop's clock comes from the timer. Without it, the
# clock pin's net is followed back through the tree, clock gates and clock
# muxes to the ports.
set domains {clk_core clk_fab pclk}
set timing_loaded [expr {![catch {llength [all_clocks]} count] && $count > 0}]
proc clock_ports {net {depth 0}} {
    if {[info exists ::clock_ports($net)]} { return $::clock_ports($net) }
    set ports {}
    lassign [source_of $net] kind source
    if {$kind eq "port"} {
        set ports [list $source]
    } elseif {$kind eq "cell" && $depth < 8} {
        set clock [$source findITerm CLK]
        set inputs [expr {$clock ne "NULL" ? [list $clock] : [$source getITerms]}]
        foreach input $inputs {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend ports {*}[clock_ports [$input getNet] [expr {$depth + 1}]] }
        }
    }
    set ::clock_ports($net) [lsort -unique $ports]
}
set unclocked 0
set domain_flops [dict create]
foreach inst $flops {
    if {$timing_loaded} {
        set clocks [clock_name $inst]
    } else {
        set net [[$inst findITerm CLK] getNet]
        set clocks [expr {$net eq "NULL" ? {} : [clock_ports $net]}]
    }
    set clocks [lmap clock $clocks { expr {$clock in $domains ? $clock : [continue]} }]
    if {![llength $clocks]} { incr unclocked ; continue }
    if {![dict exists $reach $inst]} continue
    foreach clock $clocks {
        dict lappend domain_flops $clock $inst
    }
}
puts "NOTE [llength $flops] flops, domains from [expr {$timing_loaded ? {the timer} : {the clock nets}}]"
if {$unclocked} { miss domain "$unclocked flops are clocked from none of $domains" }

# FIGURES
set spare_count [dict size $found]
puts "FIGURE spare_groups [llength [lsort -unique [dict values $group_of]]]"
puts "FIGURE spare_cells $spare_count"
puts [format "FIGURE spare_area_um2 %.2f" $area]
puts [format "FIGURE spare_cell_pct %.2f" [expr {100.0 * $spare_count / $cells}]]
if {$worst >= 0} {
    puts [format "FIGURE spare_reach_worst_um %.2f" $worst]
    puts "FIGURE spare_reach_worst_cell $worst_cell"
    puts [format "NOTE %s is nearest group %02d, %d cells beyond %.1f um" $worst_cell $worst_group $beyond $spare_reach]
}
foreach clock [expr {[dict size $reach] ? $domains : {}}] {
    if {![dict exists $domain_flops $clock]} {
        miss domain "no placed flop found in clock domain $clock"
        continue
    }
    set domain_worst 0.0
    foreach inst [dict get $domain_flops $clock] { set domain_worst [expr {max($domain_worst, [dict get $reach $inst])}] }
    puts [format "FIGURE spare_reach_%s_flops_um %.2f" $clock $domain_worst]
}
finish
