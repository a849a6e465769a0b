source flow/settings.tcl
# The port budgets follow the tree, so the constraints are read here as
# before it and again, with the tree built, in the repair stage.
load_stage_corners 6_detail_place constraints/dre_top_func.sdc 0
release_scan_enable
unset_dont_use [concat $clock_buffers $clock_delay_buffer]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc micron {value} { expr {double($value) / $::dbu} }

proc centre_of {object} {
    set box [$object getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Rising clock arrival at a pin, midway between early and late, in ps.
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at $pin: $text" }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins corner {most 400}} {
    set step [expr {max(1, [llength $pins] / $most)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [arrival [lindex $pins $index] $corner]}]
        incr count
    }
    expr {$sum / $count}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "no connected input on [$inst getName]"
}

# CLOCK ROOTS
# Each clock mux stands beside its functional clock's pin, so that the tree
# starts at the edge: in the release clk_core at the east, clk_fab and pclk
# at the west.
proc port_edge {port_name} {
    lassign [centre_of [[ord::get_db_block] findBTerm $port_name]] x y
    set core [[ord::get_db_block] getCoreArea]
    if {$x > [micron [$core xMax]]} { return east }
    if {$x < [micron [$core xMin]]} { return west }
    if {$y > [micron [$core yMax]]} { return north }
    return south
}

# A point inset um inside the core from a port, square to its edge.
proc inside_port {port_name inset} {
    lassign [centre_of [[ord::get_db_block] findBTerm $port_name]] x y
    set core [[ord::get_db_block] getCoreArea]
    switch [port_edge $port_name] {
        east { list [expr {[micron [$core xMax]] - $inset}] $y }
        west { list [expr {[micron [$core xMin]] + $inset}] $y }
        north { list $x [expr {[micron [$core yMax]] - $inset}] }
        south { list $x [expr {[micron [$core yMin]] + $inset}] }
    }
}

proc place_beside_pin {inst_name port_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    lassign [centre_of [[ord::get_db_block] findBTerm $port_name]] x y
    set core [[ord::get_db_block] getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [port_edge $port_name] {
        east { $inst setLocation [expr {[$core xMax] - $width - 2 * $::dbu}] [expr {round($y * $::dbu)}] }
        west { $inst setLocation [expr {[$core xMin] + 2 * $::dbu}] [expr {round($y * $::dbu)}] }
        north { $inst setLocation [expr {round($x * $::dbu)}] [expr {[$core yMax] - $height - 2 * $::dbu}] }
        south { $inst setLocation [expr {round($x * $::dbu)}] [expr {[$core yMin] + 2 * $::dbu}] }
    }
    $inst setPlacementStatus PLACED
}
place_beside_pin u_clkmux_core.u_select clk_core
place_beside_pin u_clkmux_fab.u_select clk_fab
place_beside_pin u_clkmux_p.u_select pclk
detailed_placement

set roots {}
foreach {clock mux} {clk_core u_clkmux_core.u_select clk_fab u_clkmux_fab.u_select pclk u_clkmux_p.u_select} {
    dict set roots $clock [[[$block findInst $mux] findITerm Y] getNet]
}

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, well ahead of
# the registers. Their pins come off now and go onto the register tree, or
# onto their offset tap, once it is built.
set macro_pins {}
dict for {clock root} $roots {
    foreach iterm [$root getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lappend macro_pins [list $clock [pin_name $iterm]]
        $iterm disconnect
    }
}
puts "CTS [llength $macro_pins] macro clock pins taken off the roots"

# Registers of each clock and of each channel, before the tree.
set sinks {}
dict for {clock root} $roots {
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend sinks $clock [pin_name $iterm]
    }
}
foreach channel {u_ch0 u_ch1} {
    dict set channel_sinks $channel [lsearch -all -inline -glob [dict get $sinks clk_core] $channel.*]
}

# CLK_CORE TRUNK
# Three taps hang on the root beside the port: one for the DFI registers of
# both channels, and one at the centre of each half of the core
# (clock_bands: in the release the channel bands, north and south), for
# everything else. The DFI registers are those on paths from and to the DFI
# ports.
set dfi_inputs [get_ports {dfi*_rddata_w* dfi*_rddata_valid_w* dfi*_init_complete}]
set dfi_outputs [get_ports {dfi*_address_p* dfi*_cs_p* dfi*_cke_p* dfi*_wrdata_en_p* dfi*_wrdata_p* dfi*_wrdata_mask_p* dfi*_rddata_en_p*}]
set dfi_registers {}
foreach pin [get_fanout -from $dfi_inputs -endpoints_only] {
    if {![get_property $pin is_port]} { dict set dfi_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
}
foreach pin [get_fanin -to $dfi_outputs -startpoints_only] {
    if {![get_property $pin is_port]} { dict set dfi_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
}

lassign $clock_bands low_band high_band
set bands [list dfi $high_band $low_band]
if {$clock_band_axis eq "y"} {
    set middle [expr {$clock_band_split eq "" ? ([$core yMin] + [$core yMax]) / 2 : round($clock_band_split * $dbu)}]
} else {
    set middle [expr {$clock_band_split eq "" ? ([$core xMin] + [$core xMax]) / 2 : round($clock_band_split * $dbu)}]
}
set band_pins [dict create dfi {} $high_band {} $low_band {}]
foreach pin [dict get $sinks clk_core] {
    set inst [$block findInst [file dirname $pin]]
    set low_edge [expr {$clock_band_axis eq "y" ? [[$inst getBBox] yMin] : [[$inst getBBox] xMin]}]
    if {[dict exists $dfi_registers [$inst getName]]} {
        dict lappend band_pins dfi $pin
    } elseif {$low_edge >= $middle} {
        dict lappend band_pins $high_band $pin
    } else {
        dict lappend band_pins $low_band $pin
    }
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [centre_of [[ord::get_db_block] findInst [file dirname $pin]]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# The mux drives a single root buffer beside it, whose net is the trunk.
set root_buffer [insert_buffer -buffer_cell $clock_root_buffer -net [[dict get $roots clk_core] getName] \
    -location [inside_port clk_core 2.5] -buffer_name clk_core_root -net_name clk_core_trunk]
set trunk [[[$block findInst [get_full_name $root_buffer]] findITerm Y] getNet]

set tap_place [dict create \
    dfi [inside_port clk_core 4.0] \
    $high_band [centroid [dict get $band_pins $high_band]] \
    $low_band [centroid [dict get $band_pins $low_band]]]
set tap_nets {}
foreach band $bands {
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [dict get $band_pins $band]] \
        -location [dict get $tap_place $band] -buffer_name clk_core_${band}_tap -net_name clk_core_$band]
    set tap [$block findInst [get_full_name $buffer]]
    dict set tap_nets $band [[$tap findITerm Y] getNet]
    dict set tap_entries $band [pin_name [input_of $tap]]
    puts [format "CTS tap %-5s %5d registers at %s" $band [llength [dict get $band_pins $band]] [dict get $tap_place $band]]
}

# TREES
# clk_core is built below its taps. clk_fab and pclk are then built whole,
# with the clk_core trunk left out, because the pclk register banks sit
# behind clock gates, which a tree built on listed nets does not balance.
set tap_names [lmap net [dict values $tap_nets] { $net getName }]
clock_tree_synthesis -clk_nets $tap_names -max_skew $clock_max_skew -max_slew $clock_leaf_slew \
    -root_buf $clock_root_buffer -buf_list $clock_buffers
# No gate of the clock network is copied. A copy of a clock mux takes
# scan_clk from ahead of the branch buffers that line the trees up in shift
# mode, and left half of clk_fab 200 ps early there.
set_cts_config -skip_nets [concat [[dict get $roots clk_core] getName] [$trunk getName] $tap_names]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_leaf_slew -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -no_gate_clones
estimate_parasitics -placement

# With the trees built, the sinks of each clock are its registers, those
# behind the pclk clock gates too.
proc registers_of {clock} {
    lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
    }
}
foreach clock {clk_core clk_fab pclk} { dict set sinks $clock [registers_of $clock] }
foreach channel {u_ch0 u_ch1} {
    dict set channel_sinks $channel [lmap pin [dict get $sinks clk_core] {
        expr {[string match $channel.* [get_full_name $pin]] ? $pin : [continue]}
    }]
}

# BALANCE THE TAPS
# The tree builder balances each tap's tree on its own. A delay buffer goes in
# ahead of the earliest tap, beside it, while that narrows the spread of the
# three means at SS. A buffer adds about 15 ps, more than twice the
# tolerance, so adding one wherever a tap is early made the taps leapfrog
# each other past the insertion limit. A delay buffer behind a tap would
# drive the top of its tree and cost several times its own delay.
proc band_mean {band} {
    expr {[mean_arrival [dict get $::band_pins $band] slow] + [dict get $::tap_route_allowance $band]}
}

set step 15.0
for {set round 0} {$round < 16} {incr round} {
    set means {}
    foreach band $bands { dict set means $band [band_mean $band] }
    puts "CTS balance round $round: [dict map {band mean} $means { format %.1f $mean }]"
    set order [lsort -real -stride 2 -index 1 $means]
    lassign $order earliest first second_band second
    set latest [lindex $order end]
    set spread [expr {$latest - $first}]
    if {$spread <= $clock_balance_tolerance} break
    set moved [expr {$first + $step}]
    if {max($latest, $moved) - min($second, $moved) >= $spread - 1.0} break
    set delay [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [dict get $tap_entries $earliest]] \
        -location [dict get $tap_place $earliest] -buffer_name clk_core_${earliest}_delay -net_name clk_core_${earliest}_delayed]
    dict set tap_entries $earliest [pin_name [input_of [$block findInst [get_full_name $delay]]]]
    estimate_parasitics -placement
    set step [expr {[band_mean $earliest] - $first}]
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a leaf buffer of its own, of the same cell as its
# nearest leaf, placed beside that leaf and fed from the same net, so that it
# arrives with that leaf's registers and adds only one input to their feed.
# Hung on a leaf net itself, a macro pin far from the leaf's cluster slowed
# every edge on that net past the clock slew limit.
proc leaf_drivers {pins} {
    set found {}
    foreach pin $pins {
        set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "NULL"} { dict set found [$driver getInst] 1 }
    }
    dict keys $found
}

set offset_pins {}
foreach {group pins offset} $offset_plan {
    foreach pin $pins { dict set offset_pins $pin [list $group $offset] }
}
dict for {clock pins} $sinks { dict set leaves $clock [leaf_drivers $pins] }
# A macro is no port register, so its clk_core leaf comes from its band's
# tree. With the DFI registers spread towards a pattern SRAM, the nearest
# leaf was the DFI tap's own weak buffer, and the SRAM clock came 83 ps
# after the mean.
dict set leaves clk_core [leaf_drivers [get_pins [concat [dict get $band_pins $high_band] [dict get $band_pins $low_band]]]]
foreach entry $macro_pins {
    lassign $entry clock pin
    if {[dict exists $offset_pins $pin]} continue
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set place [centre_of $iterm]
    set best ""
    foreach leaf [dict get $leaves $clock] {
        set gap [distance $place [centre_of $leaf]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    set feed [[input_of $best] getNet]
    $iterm connect $feed
    set name [string map {. _} [file dirname $pin]]_[file tail $pin]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $pin] \
        -location [centre_of $best] -buffer_name ${name}_leaf -net_name ${name}_clock
    puts [format "CTS %-40s on its own %s from %s, %.1f um from leaf %s" $pin [[$best getMaster] getName] \
        [$feed getName] $best_gap [$best getName]]
}
estimate_parasitics -placement

# SCHEDULED OFFSETS
# An early group hangs on the trunk through a buffer of its own beside each
# macro pin. Where that is not early enough, a buffer goes in between the
# trunk and each tap, beside the tap, which moves every register later and
# leaves the group where it is. One buffer for all three taps sat between
# them and left the DFI tap 34 to 40 ps after the band taps (run 027). Delay
# buffers in front of each pin then bring it within tolerance of the plan.
set offset_targets {}
foreach {group pins offset} $offset_plan {
    foreach pin $pins {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        $iterm connect $trunk
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pin] \
            -location [centre_of $iterm] -buffer_name ${group}_branch -net_name ${group}_clock
        dict set offset_targets $pin [list $group [expr {$offset - $offset_route_allowance}]]
    }
}
proc offset_misses {} {
    set worst -1e9
    dict for {pin entry} $::offset_targets {
        lassign $entry group offset
        set reference [mean_arrival [dict get $::channel_sinks [lindex [split $pin .] 0]] slow]
        set worst [expr {max($worst, [arrival $pin slow] - $reference - $offset)}]
    }
    return $worst
}
estimate_parasitics -placement
for {set count 0} {$count < 6 && [offset_misses] > $offset_tolerance} {incr count} {
    puts [format "CTS offsets late by up to %.1f ps: the taps move later" [offset_misses]]
    foreach band $bands {
        set delay [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [dict get $tap_entries $band]] \
            -location [dict get $tap_place $band] -buffer_name clk_core_${band}_register_delay$count \
            -net_name clk_core_${band}_registers$count]
        dict set tap_entries $band [pin_name [input_of [$block findInst [get_full_name $delay]]]]
    }
    estimate_parasitics -placement
}

set offset_report {}
dict for {pin entry} $offset_targets {
    lassign $entry group offset
    set reference [mean_arrival [dict get $channel_sinks [lindex [split $pin .] 0]] slow]
    set target [expr {$reference + $offset}]
    for {set count 0} {$count < 16 && [arrival $pin slow] < $target - $offset_tolerance} {incr count} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
            -buffer_name ${group}_delay -net_name ${group}_clock
        estimate_parasitics -placement
    }

    # TRIM
    set last [[driver_of [[sta::sta_to_db_pin [get_pins $pin]] getNet]] getInst]
    set best ""
    foreach cell $offset_trim_buffers {
        $last swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([arrival $pin slow] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $cell
            set best_miss $miss
        }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "CTS offset trim: %s takes %s, %.1f ps from its aim" [$last getName] $best $best_miss]
    set achieved [expr {[arrival $pin slow] - $reference}]
    lappend offset_report [format "%-8s %-36s plan %6.1f ps  aim %6.1f ps  achieved %6.1f ps  (channel mean %.1f ps)" \
        $group $pin [expr {$offset + $offset_route_allowance}] $offset $achieved $reference]
    puts "CTS offset [lindex $offset_report end]"
    if {abs($achieved - $offset) > 15} { error "offset of $pin missed by more than 15 ps" }
}

# SCAN CLOCK
# In shift mode scan_clk reaches every register through the three clock
# muxes, so each mux gets its own buffer, and the muxes in front of the
# shorter trees get delay until the three trees' registers line up.
set scan_branches {clk_core u_clkmux_core.u_select clk_fab u_clkmux_fab.u_select pclk u_clkmux_p.u_select}
dict for {clock mux} $scan_branches {
    set pin $mux/B1
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pin] \
        -location [centre_of [$block findInst $mux]] -buffer_name scan_clk_${clock}_branch -net_name scan_clk_$clock
}
estimate_parasitics -placement
proc tree_latency {clock mux} {
    set base [arrival $mux/Y slow]
    expr {[mean_arrival [dict get $::sinks $clock] slow] - $base}
}
dict for {clock mux} $scan_branches { dict set latency $clock [tree_latency $clock $mux] }
for {set round 0} {$round < 40} {incr round} {
    set total {}
    dict for {clock mux} $scan_branches {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $mux/B1]
        regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late
        dict set total $clock [expr {($early + $late) / 2 + [dict get $latency $clock]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $total]]
    set changed 0
    dict for {clock mux} $scan_branches {
        if {$latest - [dict get $total $clock] <= $clock_balance_tolerance} continue
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $mux/B1] \
            -buffer_name scan_clk_${clock}_delay -net_name scan_clk_${clock}_delayed
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "CTS scan_clk branches, register arrival from the scan_clk pin: [dict map {clock time} $total { format %.1f $time }]"

# scan_clk is data in the functional constraints that the repairs read, so
# its branch and delay buffers are kept from them.
foreach inst [$block getInsts] {
    if {[string match scan_clk_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# CLOCK NET RULE
# Double spacing at the least width. M5 and M6 take only the widths of their
# tables (0.024 and 0.12 um, 0.032 and 0.16 um), and a wider wire needs cuts
# as wide as itself, so the router drew a double width at the least width
# anyway and dropped the spacing with it.
create_ndr -name clock_double -spacing {M5:M6 *2}
assign_ndr -ndr clock_double -all_clocks

detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
file mkdir $build_dir/reports
set report [open $build_dir/reports/7_cts_clocks.txt w]
foreach corner {slow fast} {
    dict for {clock pins} $sinks {
        set times [lmap pin $pins { arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-5s %-9s registers %6d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
            $corner $clock [llength $pins] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    foreach band $bands {
        puts $report [format "%-5s tap %-5s mean %6.1f ps" $corner $band [mean_arrival [dict get $band_pins $band] $corner]]
    }
}
foreach line $offset_report { puts $report "offset $line" }
close $report
puts [exec cat $build_dir/reports/7_cts_clocks.txt]
report_clock_slack $build_dir/reports/7_cts_func.txt

save_stage 7_cts
