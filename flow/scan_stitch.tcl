source flow/settings.tcl
load_stage 4_global_place

set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK AND OFFSET GROUP
set buckets {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clocks [clock_name $inst]
    if {[llength $clocks] != 1} { error "[$inst getName] is clocked by '$clocks'" }
    set clock_of($inst) $clocks
    set group_of($inst) none
    foreach {name pattern} $offset_groups {
        if {[string match $pattern [$inst getName]]} { set group_of($inst) $name }
    }
    dict lappend buckets "$clocks $group_of($inst)" $inst
}

# SYNCHRONIZERS
# A first stage takes D from another clock's flop or from an asynchronous
# input. It is chained just ahead of its second stage, the flop that it
# feeds, so that it never ends a chain and its output reaches no other flop.
set first_stages 0
foreach inst [concat {*}[dict values $buckets]] {
    if {[first_stage $inst]} {
        set is_first($inst) 1
        incr first_stages
    }
}
foreach inst [array names is_first] {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists clock_of($next)] && $clock_of($next) eq $clock_of($inst) && ![info exists is_first($next)]} {
            set second_of($inst) $next
            set has_first($next) $inst
            break
        }
    }
    if {![info exists second_of($inst)]} {
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set next [$iterm getInst]
            if {[pass_through $next]} {
                foreach out [$next getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    foreach load [[$out getNet] getITerms] {
                        set candidate [$load getInst]
                        if {[[$load getMTerm] getName] eq "D" && [info exists clock_of($candidate)] && $clock_of($candidate) eq $clock_of($inst)} {
                            set second_of($inst) $candidate
                            set has_first($candidate) $inst
                        }
                    }
                }
            }
        }
    }
}
puts "SCAN $first_stages synchronizer first stages, [array size second_of] paired with their second stage"

# CHAINS PER BUCKET
# Chains are shared out by flop count, one at least for each bucket.
set total 0
dict for {key flops} $buckets { incr total [llength $flops] }
set shares {}
dict for {key flops} $buckets {
    dict set shares $key [expr {max(1, int(round(double($scan_chain_count) * [llength $flops] / $total)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $scan_chain_count} {
    set step [expr {[tcl::mathop::+ {*}[dict values $shares]] > $scan_chain_count ? -1 : 1}]
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict set shares $largest [expr {[dict get $shares $largest] + $step}]
}

# ORDER BY LOCATION
# Each bucket is cut into strips of equal flop count, one a chain, that run
# away from the edge with the scan ports (scan_port_edge). With the ports on
# the north edge the strips are vertical, and a chain runs down the west half
# of its strip and back up the east half, so that it starts and ends near the
# north edge. With the ports on the west edge the strips lie east to west,
# and a chain runs east along the south half of its strip and back west
# along the north half.
switch $scan_port_edge {
    north { lassign {0 1 -decreasing} across along outwards }
    west { lassign {1 0 -increasing} across along outwards }
    default { error "no scan chain order for ports on the $scan_port_edge edge" }
}
set inwards [expr {$outwards eq "-decreasing" ? "-increasing" : "-decreasing"}]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
dict for {key flops} $buckets {
    set units {}
    foreach inst $flops {
        if {[info exists has_first($inst)]} continue
        if {[info exists second_of($inst)]} {
            lappend units [list {*}[centre $inst] [list $inst $second_of($inst)]]
        } else {
            lappend units [list {*}[centre $inst] [list $inst]]
        }
    }
    set units [lsort -integer -index $across $units]
    set count [dict get $shares $key]
    set size [expr {double([llength $units]) / $count}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set part [lrange $units [expr {int(round($strip * $size))}] [expr {int(round(($strip + 1) * $size)) - 1}]]
        set half [expr {[llength $part] / 2}]
        set out [lsort -integer $outwards -index $along [lrange $part 0 [expr {$half - 1}]]]
        set back [lsort -integer $inwards -index $along [lrange $part $half end]]
        set order {}
        foreach unit [concat $out $back] { lappend order {*}[lindex $unit 2] }
        lappend chains [list $key [lindex [centre [lindex $order 0]] $across] $order]
    }
}

# STITCH
# Chains take their port index in the order of their strips along the
# ports' edge: west to east, or south to north.
set tie_nets {}
set index 0
foreach chain [lsort -integer -index 1 $chains] {
    lassign $chain key x order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_link"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        lappend tie_nets $old
    }
    $scan_out connect $net
    puts [format "SCAN chain %2d %-16s %5d flops, from %s to %s" $index $key [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}

# The RTL ties scan_out low: the tie cells and nets left without a load go.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

save_stage 5_scan_stitch
