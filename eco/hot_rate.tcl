source flow/settings.tcl

# The release database after its timing ECO stage, before fill.
read_libraries
read_db $build_dir/11_eco.odb
set eco_dir build/eco1/flow
file mkdir $eco_dir/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The global router follows every edit from here on, so that it can route
# the changed nets alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Master and place of every cell, and the pins of every signal net.
proc layout_record {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    list $cells $nets
}
lassign [layout_record] cells_before nets_before

# QUERIES
proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    $iterm getNet
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no cell driver"
}

# The net behind buffers (hold and repair buffers keep the logic's polarity).
proc behind_buffers {net} {
    set inst [driver $net]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [pin_net $inst A]
        set inst [driver $net]
    }
    return $net
}

# The internal net of an input port, after its input buffer.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        error "port $name does not end on one input buffer"
    }
    pin_net [lindex $loads 0] Y
}

# Input ports in the combinational fan-in of a net.
proc fanin_ports {net {depth 0}} {
    set ports {}
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || $depth > 12} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend ports {*}[fanin_ports [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    lsort -unique $ports
}

# EDITS
# Every cell and net made or rewired is kept, for the log and the router.
set added {}
set touched {}

proc add_cell {master name} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    if {$inst eq "NULL"} { error "cannot make cell $name" }
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "cannot make net $name" }
    dict set ::touched $name 1
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# A cell of one output, its inputs given as pin and net pairs.
proc gate {master name output inputs} {
    set inst [add_cell $master $name]
    foreach {pin net} $inputs { connect $inst $pin $net }
    connect $inst [expr {[string match SDF* $master] ? "QN" : "Y"}] $output
    return $inst
}

# A new scan flop goes into its neighbour's chain right after it, on the
# neighbour's clock leaf and scan enable.
proc chain_after {flop neighbour} {
    set link [pin_net $neighbour QN]
    set next {}
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "[$neighbour getName] feeds [llength $next] scan inputs" }
    set next [lindex $next 0]
    connect [$next getInst] SI [pin_net $flop QN]
    connect $flop SI $link
    connect $flop SE [pin_net $neighbour SE]
    connect $flop CLK [pin_net $neighbour CLK]
    puts "ECO1 chain: [$neighbour getName] -> [$flop getName] -> [[$next getInst] getName]"
}

# CONTROL BIT 2 ON PCLK
# The bit copies control[1]: the same clock gate, write enable and reset,
# with write data bit 2.
set bit1 [cell {u_regs.control[1]$_DFFE_PP_}]
set next1 [driver [pin_net $bit1 D]]
if {[[$next1 getMaster] getName] ne "AO32x1_ASAP7_75t_R"} { error "control[1] is not loaded through an AO32" }
set write_enable [pin_net $next1 A1]
set write_enable_n [pin_net $next1 B2]
set reset_level [pin_net [driver [pin_net $next1 A2]] A]
set write_data2 ""
foreach iterm [$reset_level getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_R" || [$iterm isOutputSignal]} continue
    foreach pin {A B} {
        lassign [source_of [pin_net $inst $pin]] kind source
        if {$kind eq "port" && $source eq "apb_pwdata\[2\]"} { set write_data2 [pin_net $inst Y] }
    }
}
if {$write_data2 eq ""} { error "no reset-qualified write data bit 2" }

set bit2_name [string map {{\[1\]} {\[2\]}} [$bit1 getName]]
set hot_rate_n [add_net u_regs.hot_rate_n]
set hot_rate [add_net u_regs.hot_rate]
set hot_rate_next [add_net u_regs.hot_rate_next]
set bit2 [gate SDFHx1_ASAP7_75t_R $bit2_name $hot_rate_n [list D $hot_rate_next]]
gate INVx1_ASAP7_75t_R u_regs.hot_rate_level $hot_rate [list A $hot_rate_n]
gate AO32x1_ASAP7_75t_R u_regs.hot_rate_load $hot_rate_next \
    [list A1 $write_enable A2 $write_data2 A3 $write_data2 B1 $hot_rate B2 $write_enable_n]
chain_after $bit2 $bit1

# CONTROL AND ID READ-BACK
# The read data register takes bit 2 of CONTROL on a read of CONTROL. On a
# read of ID, version bit 4 is cleared and bit 5 set: the old bit 4 is then
# exactly the read qualifier, so it gives bit 5.
set is_control ""
foreach pin {A1 A2} {
    set ports [fanin_ports [pin_net [driver $write_enable] $pin]]
    if {[llength $ports] && [llength [lsearch -all -inline -not -glob $ports {apb_paddr*}]] == 0} {
        set is_control [pin_net [driver $write_enable] $pin]
    }
}
if {$is_control eq ""} { error "no CONTROL address decode in the write enable" }

set ready_next [driver [behind_buffers [pin_net [cell {u_regs.apb_pready$_DFF_P_}] D]]]
set read_turn ""
foreach pin {A1 A2} {
    if {"apb_penable" in [fanin_ports [pin_net $ready_next $pin]]} { set read_turn [pin_net $ready_next $pin] }
}
if {$read_turn eq ""} { error "no read turn in the ready logic" }

proc read_data_bit {index} { cell "u_regs.apb_prdata\\\[$index\\\]\$_DFF_P_" }
set old_data2 [pin_net [read_data_bit 2] D]
set old_data4 [pin_net [read_data_bit 4] D]
set old_data5 [pin_net [read_data_bit 5] D]

set control_read [add_net u_regs.control_read_hot_rate]
gate AND4x1_ASAP7_75t_R u_regs.hot_rate_read_select $control_read \
    [list A $reset_level B $read_turn C $is_control D $hot_rate]
set read_data2 [add_net u_regs.read_data2_hot_rate]
gate OR2x2_ASAP7_75t_R u_regs.read_data2_merge $read_data2 [list A $old_data2 B $control_read]
connect [read_data_bit 2] D $read_data2

foreach {name bits} {high {11 10 9 8} middle {7 6 5 4}} {
    set net [add_net u_regs.address_${name}_set]
    set inputs {}
    foreach pin {A B C D} bit $bits { lappend inputs $pin [port_net "apb_paddr\[$bit\]"] }
    gate OR4x1_ASAP7_75t_R u_regs.address_${name}_or $net $inputs
    set address_$name $net
}
set id_decode [add_net u_regs.id_decode]
gate OR4x1_ASAP7_75t_R u_regs.id_decode_or $id_decode \
    [list A $address_high B $address_middle C [port_net {apb_paddr[3]}] D [port_net {apb_paddr[2]}]]

# In shift mode the address can change at the scan clock's edge, and the
# decode is a short path to the read data register: two buffers keep its
# hold time (10 ps short at SS without them).
set id_delay [add_net u_regs.id_decode_delay]
gate BUFx2_ASAP7_75t_R u_regs.id_decode_hold1 $id_delay [list A $id_decode]
set id_miss [add_net u_regs.id_miss]
gate BUFx2_ASAP7_75t_R u_regs.id_decode_hold2 $id_miss [list A $id_delay]
set id_select [add_net u_regs.id_select]
gate INVx1_ASAP7_75t_R u_regs.id_select_inv $id_select [list A $id_miss]
set read_data4 [add_net u_regs.read_data4_version]
gate AND2x2_ASAP7_75t_R u_regs.read_data4_clear $read_data4 [list A $old_data4 B $id_miss]
set read_data5 [add_net u_regs.read_data5_version]
gate AO21x1_ASAP7_75t_R u_regs.read_data5_set $read_data5 [list A1 $old_data4 A2 $id_select B $old_data5]
connect [read_data_bit 4] D $read_data4
connect [read_data_bit 5] D $read_data5

# SYNCHRONIZER INTO CLK_CORE
# A fourth bit of u_sync_hot, after its third.
set stage2 [cell {u_regs.u_core.u_sync_hot.stage[2]$_DFF_P_}]
set view2 [cell {u_regs.u_core.u_sync_hot.q[2]$_DFF_P_}]
set stage_n [add_net u_regs.u_core.u_sync_hot.stage3_n]
set stage_level [add_net u_regs.u_core.u_sync_hot.stage3]
set view_n [add_net u_regs.u_core.hot_rate_view_n]
set stage3 [gate SDFHx1_ASAP7_75t_R [string map {{\[2\]} {\[3\]}} [$stage2 getName]] $stage_n [list D $hot_rate]]
gate INVx1_ASAP7_75t_R u_regs.u_core.u_sync_hot.stage3_level $stage_level [list A $stage_n]
set view3 [gate SDFHx1_ASAP7_75t_R [string map {{\[2\]} {\[3\]}} [$view2 getName]] $view_n [list D $stage_level]]
chain_after $stage3 $view2
chain_after $view3 $stage3
connect $stage3 CLK [pin_net $stage2 CLK]

# QUARTER INTERVAL
# The interval logic takes T_REFI, or T_REFI / 2 when hot. Its T_REFI inputs
# now come through a rate select, which gives T_REFI / 2 when hot with
# hot_rate set, so the logic's own halving makes it T_REFI / 4. The shadow
# limit registers keep their other loads (their enables and the scan chain).
set hot_n [pin_net [cell {u_regs.u_core.hot$_DFF_P_}] QN]
set quarter [add_net refresh_quarter]
set quarter_n [add_net refresh_quarter_n]
gate NOR2x1_ASAP7_75t_R refresh_quarter_nor $quarter [list A $hot_n B $view_n]
gate OR2x2_ASAP7_75t_R refresh_quarter_or $quarter_n [list A $hot_n B $view_n]

for {set bit 0} {$bit < 16} {incr bit} {
    set limit [cell "u_regs.u_core.limits\\\[[expr {15 + $bit}]\\\]\$_DFFE_PP_"]
    set refi_n($bit) [pin_net $limit QN]
}

# Loads of each T_REFI bit past buffers and inverters, with their polarity:
# 0 reads the flop's QN, 1 its complement.
proc interval_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[pass_through $inst]} {
            lappend found {*}[interval_loads [pin_net $inst Y] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
        } elseif {$pin ni {SI SE} && ![string match u_regs.* [$inst getName]] && $inst ni $::added} {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# All loads are found before the first rate select adds loads of its own.
for {set bit 0} {$bit < 16} {incr bit} {
    set loads($bit) [interval_loads $refi_n($bit)]
    if {![llength $loads($bit)]} { error "T_REFI bit $bit reaches no interval logic" }
}
for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit < 15} {
        set selected_n [add_net refresh_interval_n_$bit]
        gate AO22x1_ASAP7_75t_R refresh_rate_select_$bit $selected_n \
            [list A1 $refi_n([expr {$bit + 1}]) A2 $quarter B1 $refi_n($bit) B2 $quarter_n]
        set selected ""
    } else {
        # Bit 15 has loads of both polarities, and each gets a gate of its own.
        set selected [add_net refresh_interval_15]
        gate NOR2x1_ASAP7_75t_R refresh_rate_select_15 $selected [list A $quarter B $refi_n($bit)]
        set selected_n [add_net refresh_interval_n_15]
        gate OR2x2_ASAP7_75t_R refresh_rate_select_n_15 $selected_n [list A $quarter B $refi_n($bit)]
    }
    foreach load $loads($bit) {
        lassign $load iterm inverted
        if {$inverted && $selected eq ""} {
            set selected [add_net refresh_interval_$bit]
            gate INVx1_ASAP7_75t_R refresh_rate_inverse_$bit $selected [list A $selected_n]
        }
        if {!$inverted && $selected_n eq ""} {
            set selected_n [add_net refresh_interval_n_$bit]
            gate INVx1_ASAP7_75t_R refresh_rate_inverse_$bit $selected_n [list A $selected]
        }
        connect [$iterm getInst] [[$iterm getMTerm] getName] [expr {$inverted ? $selected : $selected_n}]
        puts "ECO1 interval bit $bit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [expr {$inverted ? [$selected getName] : [$selected_n getName]}]"
    }
}

# Every new net has one driver and a load.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set sinks 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } else { incr sinks } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr sinks } }
    if {$drivers != 1 || !$sinks} { error "net $name has $drivers drivers and $sinks loads" }
}

# A netlist reader takes a cell and a net of one name as a clash.
foreach inst $added {
    if {[$block findNet [$inst getName]] ne "NULL"} { error "cell [$inst getName] has the name of a net" }
}

# PLACEMENT
# Each new flop starts on the flop that it follows, and each new gate at the
# middle of the placed cells that it connects to (only the driver of a net
# of many loads). They are legalized into the nearest free sites. Every
# release cell is locked, so none moves.
set anchors [dict create [$bit2 getName] $bit1 [$stage3 getName] $stage2 [$view3 getName] $view2]

proc middle_of_neighbours {inst} {
    if {[dict exists $::anchors [$inst getName]]} { return [[dict get $::anchors [$inst getName]] getLocation] }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE}} continue
        set others [$net getITerms]
        if {[llength $others] > 8} {
            set drivers {}
            foreach other $others { if {[$other isOutputSignal]} { lappend drivers $other } }
            set others $drivers
        }
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { error "[$inst getName] has no placed neighbour" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The quarter select goes last, to the middle of the rate selects that it
# drives.
set first {}
set last {}
foreach inst $added {
    if {[string match refresh_quarter* [$inst getName]]} { lappend last $inst } else { lappend first $inst }
}
set pending [concat $first $last]
while {[llength $pending]} {
    set later {}
    foreach inst $pending {
        if {[catch {middle_of_neighbours $inst} place]} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    if {[llength $later] == [llength $pending]} { error "cells without a placed neighbour: [lmap inst $later { $inst getName }]" }
    set pending $later
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental

# CHANGES
lassign [layout_record] cells_after nets_after
set moved 0
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO1 added: %-44s %-20s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} { puts "ECO1 removed: $name" ; continue }
    if {[dict get $cells_after $name] ne $record} { puts "ECO1 changed: $name $record -> [dict get $cells_after $name]"; incr moved }
}
set reroute {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set reroute $name 1 }
}
foreach name [dict keys $reroute] { puts "ECO1 rerouted: $name" }
puts [format "ECO1: %d cells added, %d release cells changed or moved, %d nets to route" \
    [llength $added] $moved [dict size $reroute]]
if {$moved} { error "$moved release cells moved" }

# ROUTE
# The router keeps sound wires and routes the nets that have none.
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -output_drc $eco_dir/reports/10_hot_rate_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
set text [read [set channel [open $eco_dir/reports/10_hot_rate_drc.rpt]]]
close $channel
set markers [regexp -all -line {^violation type:} $text]
puts "ECO1: router DRC after the change, $markers markers"
if {$markers} { error "the change left $markers DRC markers" }
set faults [check_wiring]
if {$faults} { error "the change left $faults wiring faults" }

set build_dir $eco_dir
save_stage 10_detail_route
