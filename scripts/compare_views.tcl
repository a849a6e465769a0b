set flow_build [expr {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne "" ? $::env(FLOW_BUILD) : "build/flow"}]
set out_dir [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : "[file dirname $flow_build]/compare_views"}]
file mkdir $out_dir
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_build/handoff"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
set tolerance 5.0

# Port, arc kind and clock. One input and one output of each interface.
set arcs {
    {dfi0_rddata_w0[5]}     setup           clk_core
    dfi1_rddata_valid_w1    setup           clk_core
    {dfi0_cs_p0[0]}         clock-to-output clk_core
    {dfi1_address_p1[2]}    clock-to-output clk_core
    {s_axis_tdata[17]}      setup           clk_fab
    {apb_prdata[9]}         clock-to-output pclk
}

proc fail {message} {
    puts "ERROR $message"
    exit 2
}

# ARC FIGURES
# Both sides are reduced to what the Liberty arc states. A setup arc is the
# data arrival at the register's D less the arrival at the input port, less
# the capture clock's arrival at the register's clock pin, plus the register's
# library setup, worst over the registers and both edges. In the flat session
# the input delay cancels out. In the view session neither the port nor the
# clock pin has any delay, so the view's check stands alone as the library
# setup. A clock-to-output arc is the arrival at the output from the
# launching edge at the clock port, worst over the launching registers. The
# flat side counts its propagated clock, and the view carries that latency
# inside the arc. Both sides propagate their clocks, because with an ideal
# clock the timer takes the view's clock tree path off again.
proc in_ps {seconds} { sta::time_sta_ui $seconds }

proc setup_figure {port clock} {
    set worst ""
    foreach from {-rise_from -fall_from} {
        foreach path_end [find_timing_paths $from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                              -group_path_count 1000 -endpoint_path_count 1] {
            if {![$path_end is_check]} continue
            set start [lindex [get_property $path_end points] 0]
            set value [expr {[in_ps [$path_end data_arrival_time]] - [get_property $start arrival] \
                - [in_ps [$path_end target_clk_delay]] + [in_ps [$path_end margin]]}]
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
    }
    return $worst
}

proc clock_to_output_figure {port clock} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set value [in_ps [$path_end data_arrival_time]]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

proc report_figures {arcs} {
    foreach {port kind clock} $arcs {
        set value [expr {$kind eq "setup" ? [setup_figure $port $clock] : [clock_to_output_figure $port $clock]}]
        if {$value eq ""} { fail "no $kind path at $port on $clock" }
        puts [format "FIGURE %s %s %.2f" $port $kind $value]
    }
}

# Functional constraints without the port drivers, as the views are written.
# The output load and the global derates of the SDC are handed to the view
# side. The view's delay arcs carry no derate, since the chip's timer derates
# them as cell delays, while its checks already hold the block's derates.
proc constraints_without_drivers {sdc copy} {
    set in [open $sdc]
    set text [read $in]
    close $in
    if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $text -> load]} { fail "no set_load on all outputs in $sdc" }
    set derates [regexp -all -inline -line {^\s*set_timing_derate\s+-(?:early|late)\s+\S+\s+-(?:cell|net)_delay\s*$} $text]
    if {![llength $derates]} { fail "no global derates in $sdc" }
    set out [open $copy w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $out $line }
    }
    close $out
    return [list $load [lmap line $derates { string trim $line }]]
}

# FLAT SIDE
# The routed block at one corner, with that corner's parasitics.
if {[info exists ::env(COMPARE_SIDE)] && $::env(COMPARE_SIDE) eq "flat"} {
    source flow/settings.tcl
    set corner $::env(CORNER)
    set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
    read_db $build_dir/final/dre_top.odb

    set sdc_copy $out_dir/func_no_drivers.sdc
    lassign [constraints_without_drivers constraints/dre_top_func.sdc $sdc_copy] load derates
    set ::clock_tree_built 1
    read_sdc $sdc_copy
    set_propagated_clock [all_clocks]

    set spef $build_dir/final/dre_top_$corner.spef
    if {![file readable $spef]} { fail "$spef cannot be read" }
    read_spef $spef
    puts "NOTE flat $corner, parasitics $spef, output load $load"
    puts "LOAD $load"
    foreach line $derates { puts "DERATE $line" }
    report_figures $arcs
    exit 0
}

# VIEW SIDE
# The Liberty view alone, read as a library and placed in a wrapper of one
# instance without wires, with zero input slew and the flat side's load.
if {[info exists ::env(COMPARE_SIDE)] && $::env(COMPARE_SIDE) eq "view"} {
    set view $::env(VIEW)
    set load $::env(LOAD)
    set derates [split $::env(DERATES) \n]
    if {![file readable $view]} { fail "$view cannot be read" }
    read_liberty $view
    set cells [get_lib_cells */dre_top]
    if {[llength $cells] != 1} { fail "$view holds [llength $cells] cells named dre_top" }

    # Wrapper ports, bus by bus, as the view declares them.
    set directions {}
    set widths {}
    foreach pin [get_lib_pins -of_objects $cells] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
            dict set widths $name [expr {[dict exists $widths $name] ? max([dict get $widths $name], $bit + 1) : $bit + 1}]
        }
        dict set directions $name $direction
    }
    set wrapper $out_dir/view_wrapper_[file rootname [file tail $view]].v
    set out [open $wrapper w]
    puts $out "module view_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
        puts $out "  $direction $range$name;"
    }
    puts $out "  dre_top u_view ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design view_wrapper

    foreach clock [lsort -unique [lmap {port kind clock} $arcs { set clock }]] {
        create_clock -name $clock -period 10000 [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_input_transition 0 [all_inputs]
    foreach line $derates { eval $line }
    foreach {port kind clock} $arcs {
        if {$kind eq "setup"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
            set_load $load [get_ports $port]
        }
    }
    puts "NOTE view $view, output load $load, derates [join $derates {, }]"
    report_figures $arcs
    exit 0
}

# TABLE
# Each side runs in a session of its own for each corner, so that no corner
# and no view shares a session with another.
set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : ""}]
if {$session eq ""} { fail "SESSION names no timing session command" }

proc run_side {session side log settings} {
    foreach {name value} $settings { set ::env($name) $value }
    set ::env(COMPARE_SIDE) $side
    set status [catch {exec {*}$session [info script] > $log 2>@1}]
    set in [open $log]
    set text [read $in]
    close $in
    set figures {}
    foreach {line port kind value} [regexp -all -inline -line {^FIGURE (\S+) (\S+) (\S+)$} $text] {
        dict set figures "$port $kind" $value
    }
    if {[regexp -line {^LOAD (\S+)$} $text -> load]} { dict set figures load $load }
    set derates [regexp -all -inline -line {^DERATE (.+)$} $text]
    if {[llength $derates]} { dict set figures derates [join [lmap {line derate} $derates { set derate }] \n] }
    if {$status} {
        puts "ERROR the $side session failed, log in $log"
        return {}
    }
    return $figures
}

set rows {}
set misses 0
set unknown 0
foreach corner $corners {
    set flat [run_side $session flat $out_dir/flat_$corner.log [list CORNER $corner]]
    if {![dict exists $flat load] || ![dict exists $flat derates]} {
        puts "ERROR no output load or derates from the flat session of $corner"
        incr unknown
        continue
    }
    set view [run_side $session view $out_dir/view_$corner.log \
        [list VIEW $view_dir/dre_top_$corner.lib LOAD [dict get $flat load] DERATES [dict get $flat derates]]]
    foreach {port kind clock} $arcs {
        set key "$port $kind"
        if {![dict exists $flat $key] || ![dict exists $view $key]} {
            lappend rows [format "%-36s %-6s %10s %10s %10s  UNKNOWN" $key $corner - - -]
            incr unknown
            continue
        }
        set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
        set row [format "%-36s %-6s %10.1f %10.1f %10.1f" $key $corner [dict get $view $key] [dict get $flat $key] $difference]
        if {abs($difference) > $tolerance} {
            append row "  FAIL"
            incr misses
        }
        lappend rows $row
    }
}

set table [open $out_dir/table.txt w]
foreach line [concat [list [format "%-36s %-6s %10s %10s %10s" arc corner "view (ps)" "flat (ps)" "diff (ps)"]] $rows] {
    puts $line
    puts $table $line
}
close $table
if {$unknown} {
    puts "FAIL ($unknown figures not computed, $misses over $tolerance ps)"
    exit 2
}
puts [expr {$misses ? "FAIL ($misses over $tolerance ps)" : "PASS"}]
exit [expr {$misses ? 1 : 0}]
