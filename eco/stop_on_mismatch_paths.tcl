source flow/settings.tcl

# Worst setup (SS) and hold (SS, FF) slack of the paths that the change
# makes or lengthens, in both modes: through each tapped net, and into each
# register input that the change feeds. PATHS_DB is a database without
# extension, PATHS_SPEF the folder of its extraction.
set database $::env(PATHS_DB)
set output $::env(PATHS_OUT)
set when $::env(PATHS_WHEN)

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $database.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(PATHS_SPEF)/dre_top_SS.spef
read_spef -corner fast $::env(PATHS_SPEF)/dre_top_FF.spef

# POINTS
# Name, and the pin that the paths run through or end at.
set points {
    event_held_0     {through u_regs.u_core.event_held[0]$_DFF_P_/QN}
    event_held_1     {through u_regs.u_core.event_held[1]$_DFF_P_/QN}
    stop_command     {through u_regs.u_core.pulse_pending[1]$_DFF_P_/QN}
    stop_register    {to u_regs.u_core.stop$_DFF_P_/D}
    running_0        {to u_ch0.u_sched.running$_DFFE_PP_/D}
    running_1        {to u_ch1.u_sched.running$_DFFE_PP_/D}
    control_write    {through u_regs._2236_/Y}
    control_data     {through u_regs._1623_/Y}
    control_2        {to u_regs.control[2]$_DFFE_PP_/D}
    read_data_3      {to u_regs.apb_prdata[3]$_DFF_P_/D}
    read_data_4      {to u_regs.apb_prdata[4]$_DFF_P_/D}
    id_select        {through u_regs._1822_/Y}
}
if {[info exists ::env(PATHS_NEW)]} { lappend points {*}$::env(PATHS_NEW) }

proc worst {how pin delay scene} {
    set worst ""
    foreach path [find_timing_paths -$how [get_pins $pin] -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}


# LEAVES
# Each clock leaf that the change loads: mean and latest clock arrival at
# the release's own sinks, and their worst hold slack at D.
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at $pin" }
    expr {($early + $late) / 2.0}
}
proc report_leaves {mode} {
    foreach leaf {clknet_leaf_21__0798_ clknet_leaf_9_clknet_0_clk_core_south5655} {
        set net [[ord::get_db_block] findNet $leaf]
        if {$net eq "NULL"} { error "no net $leaf" }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} continue
            lappend sinks [[$iterm getInst] getName]
        }
        foreach {scene corner} {slow SS fast FF} {
            set values [lmap cell $sinks { arrival $cell/CLK $scene }]
            set hold 1e30
            foreach cell $sinks {
                foreach path [find_timing_paths -to [get_pins $cell/D] -path_delay min -scenes $scene -group_path_count 1] {
                    set hold [expr {min($hold, [get_property $path slack])}]
                }
            }
            set line [format "%-6s %-5s %-44s %-2s sinks %2d  arrival mean %6.1f latest %6.1f ps  worst hold at D %6.1f ps" \
                $::when $mode $leaf $corner [llength $sinks] [expr "([join $values +]) / [llength $values]"] \
                [expr "max([join $values ,])"] $hold]
            puts "LEAF $line"
            puts $::report $line
        }
    }
}

set report [open $output w]
# The shift mode replaces the functional one after the first pass.
foreach mode {func shift} {
    if {$mode eq "func"} {
        read_sdc constraints/dre_top_func.sdc
    } else {
        read_sdc -mode shift constraints/dre_top_shift.sdc
    }
    set_propagated_clock [all_clocks]
    foreach {name point} $points {
        lassign $point how pin
        if {[get_pins -quiet $pin] eq ""} { error "no pin $pin" }
        foreach {check delay scene corner} {setup max slow SS hold min slow SS hold min fast FF} {
            set path [worst $how $pin $delay $scene]
            if {$path eq ""} {
                set line [format "%-6s %-5s %-14s %-5s %-2s %8s     (no timed path)" $when $mode $name $check $corner -]
            } else {
                set line [format "%-6s %-5s %-14s %-5s %-2s %8.1f ps  %s -> %s" $when $mode $name $check $corner \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
            puts "PATH $line"
            puts $report $line
        }
    }
    report_leaves $mode
}

close $report
