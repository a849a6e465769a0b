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

# TAKEN SPARES
# With SPARE_MAP, every spare that the map names is taken by a metal-only
# change and the rest stay free. A map line is cell, pin, net and function.
set taken [dict create]
set design_pins {}
set map_file [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
if {$map_file ne ""} {
    if {[catch {open $map_file} channel]} {
        puts "ERROR cannot read SPARE_MAP: $channel"
        exit 2
    }
    set line_number 0
    set entries [dict create]
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+\S} $line -> cell pin net]} {
            puts "ERROR $map_file:$line_number is not cell, pin, net and function: $line"
            exit 2
        }
        if {[dict exists $entries $cell $pin]} {
            puts "ERROR $map_file:$line_number lists $cell/$pin a second time"
            exit 2
        }
        dict set entries $cell $pin $net
    }
    close $channel
    if {![dict size $entries]} {
        puts "ERROR $map_file names no cell"
        exit 2
    }

    # The map writes bus bits plainly, the database escapes them.
    dict for {cell pins} $entries {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $cell]] }
        if {[string first $spare_prefix $cell] == 0} {
            if {![dict exists $planned $cell]} { miss map "the map names $cell, which is not a planned spare" ; continue }
            if {![dict exists $found $cell]} { miss map "the map takes $cell, which the layout lacks" ; continue }
        } elseif {$inst eq "NULL"} {
            miss map "the map names $cell, which the layout lacks"
            continue
        }
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                miss map "the map names $cell/$pin, but [[$inst getMaster] getName] has no signal pin $pin"
                dict unset pins $pin
            }
        }
        if {[string first $spare_prefix $cell] == 0} {
            dict set taken $inst $pins
        } else {
            dict for {pin net} $pins { lappend design_pins $cell $inst $pin $net }
        }
    }
    puts "NOTE $map_file takes [dict size $taken] spares and moves [expr {[llength $design_pins] / 4}] design pins"
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters.
proc chain_loads {net {depth 0}} {
    set loads [lmap bterm [$net getBTerms] { expr {[string match scan_out* [$bterm getName]] ? "port [$bterm getName]" : [continue]} }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $::spares $inst]} {
            lappend loads "[$inst getName]/SI"
        } elseif {$depth < 8 && [pass_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[chain_loads [$output getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return $loads
}

# CONNECTIONS
# An input must hang on a tielo net of its own group and nothing else may
# drive that net. A spare output must drive nothing. A pin of a taken spare
# that the map lists must be on its listed net instead.
set clock_pins {CLK clk rclk wclk}
dict for {name inst} $found {
    lassign [dict get $planned $name] group kind
    set listed [expr {[dict exists $taken $inst] ? [dict get $taken $inst] : {}}]
    if {$kind in {tielo tiehi} && ![dict size $listed]} continue
    set flop [sequential [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $listed $pin]} {
            set wanted [dict get $listed $pin]
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$actual ne $wanted} { miss taken "$name/$pin is on $actual, the map puts it on $wanted" }
            continue
        }
        if {$kind in {tielo tiehi}} continue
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

    # A taken flop is clocked now, but it must still stay off the chains.
    if {![dict size $listed] || !$flop} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL" && [source_of $enable] eq {port scan_en}} { miss chain "$name/SE is on [$enable getName], driven from scan_en" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [chain_loads [$iterm getNet]]
        if {[llength $loads]} { miss chain "$name/[[$iterm getMTerm] getName] reaches the scan chain at [lrange $loads 0 2]" }
    }
}

foreach {cell inst pin wanted} $design_pins {
    set net [[$inst findITerm $pin] getNet]
    set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$actual ne $wanted} { miss taken "$cell/$pin is on $actual, the map puts it on $wanted" }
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
proc group_centres {group_of} {
    set centres {}
    for {set group 0} {$group < $::group_count} {incr group} {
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
    return $centres
}
set centres [group_centres $group_of]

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
proc nearest_groups {centres} {
    global members bin
    set nearest_of [dict create]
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
            dict set nearest_of $inst [list $best $nearest]
        }
    }
    return $nearest_of
}

set reach [dict create]
set worst -1.0
set worst_cell ""
set worst_group ""
set beyond 0
if {![llength $centres]} {
    miss reach "no spare group is placed, so no cell has a group within reach"
} else {
    dict for {inst nearest} [nearest_groups $centres] {
        lassign $nearest best group
        dict set reach $inst $best
        if {$best > $spare_reach} {
            incr beyond
            miss reach [format "%s is %.2f um from the nearest group centre (group %02d), over %.1f um" [$inst getName] $best $group $spare_reach]
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [$inst getName]
            set worst_group $group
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
if {$map_file eq ""} finish

# FREE SPARES
# A group still serves a change while it keeps a free gate or flop. Its
# centre is then that of its free cells, tie cells included.
set kinds [lmap {kind master count} [concat $spare_kit $spare_ties] { set kind }]
set taken_kinds [dict create]
set free_kinds [dict create]
set free_of [dict create]
set serving [dict create]
dict for {name inst} $found {
    lassign [dict get $planned $name] group kind
    if {[dict exists $taken $inst]} {
        dict incr taken_kinds $kind
        continue
    }
    dict incr free_kinds [list $group $kind]
    dict set free_of $inst $group
    if {$kind ni {tielo tiehi}} { dict set serving $group 1 }
}
set free_of [dict filter $free_of script {inst group} { dict exists $serving $group }]

puts "FIGURE spare_taken_cells [dict size $taken]"
foreach kind $kinds {
    if {[dict exists $taken_kinds $kind]} { puts "FIGURE spare_taken_$kind [dict get $taken_kinds $kind]" }
}
puts "FIGURE spare_free_cells [expr {[dict size $found] - [dict size $taken]}]"
puts "NOTE free spares by group and kind"
puts [format "FREE %-5s %s" group [join [lmap kind $kinds { format %5s $kind }] " "]]
for {set group 0} {$group < $group_count} {incr group} {
    set counts [lmap kind $kinds { expr {[dict exists $free_kinds [list $group $kind]] ? [dict get $free_kinds [list $group $kind]] : 0} }]
    puts [format "FREE %-5s %s" [format %02d $group] [join [lmap count $counts { format %5d $count }] " "]]
}
set totals [lmap kind $kinds { tcl::mathop::+ 0 {*}[dict values [dict filter $free_kinds script {key count} { expr {[lindex $key 1] eq $kind} }]] }]
puts [format "FREE %-5s %s" total [join [lmap count $totals { format %5d $count }] " "]]

set free_reach [dict create]
set free_worst -1.0
set free_beyond 0
set free_centres [group_centres $free_of]
if {![llength $free_centres]} {
    miss reach "no group keeps a free gate or flop"
} else {
    dict for {inst nearest} [nearest_groups $free_centres] {
        lassign $nearest best group
        dict set free_reach $inst $best
        if {$best > $spare_reach} { incr free_beyond }
        if {$best > $free_worst} {
            set free_worst $best
            set free_cell [$inst getName]
            set free_group $group
        }
    }
    puts [format "NOTE %d of %d groups keep a free gate or flop" [expr {[llength $free_centres] / 3}] $group_count]
    puts [format "FIGURE spare_free_reach_worst_um %.2f" $free_worst]
    puts "FIGURE spare_free_reach_worst_cell $free_cell"
    puts [format "NOTE %s is nearest free group %02d, %d cells beyond %.1f um" $free_cell $free_group $free_beyond $spare_reach]
    set rows [list "every logic cell" $worst $free_worst]
    foreach clock $domains {
        if {![dict exists $domain_flops $clock]} continue
        set domain_worst 0.0
        set free_domain_worst 0.0
        foreach inst [dict get $domain_flops $clock] {
            set domain_worst [expr {max($domain_worst, [dict get $reach $inst])}]
            set free_domain_worst [expr {max($free_domain_worst, [dict get $free_reach $inst])}]
        }
        puts [format "FIGURE spare_free_reach_%s_flops_um %.2f" $clock $free_domain_worst]
        lappend rows "$clock flops" $domain_worst $free_domain_worst
    }
    puts [format "NOTE %-18s %12s %12s" "worst reach (um)" "all spares" "free spares"]
    foreach {cells all free} $rows { puts [format "NOTE %-18s %12.2f %12.2f" $cells $all $free] }
}
finish
