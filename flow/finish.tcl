source flow/settings.tcl
load_stage_corners 11_eco ""

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/dre_top.odb
write_def $final_dir/dre_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $final_dir/dre_top.v

# GDS
# The DEF is merged with the kit's cell layouts by KLayout. The SRAM macros
# have no layout in the kit and stay empty cells.
exec klayout -zz -r flow/stream_gds.py -rd def=$final_dir/dre_top.def -rd layer_map=$layer_map \
    -rd tech_lef=$tech_lef -rd lefs=[join [concat $cell_lefs $macro_lefs] ,] \
    -rd cell_gds=[join $cell_gds ,] -rd out=$final_dir/dre_top.gds >@ stdout 2>@ stderr

# EXTRACTED TIMING
load_extraction $final_dir $final_dir/dre_top.def
read_sdc constraints/dre_top_func.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports
report_clock_slack $build_dir/reports/11_final_func.txt
report_design_area

# CLOCK ARRIVALS
# At each corner: the latest late clk_core arrival at the register clock
# pins, the mean arrival midway between early and late (as the sign-off
# reports its sinks), and each scheduled offset as the own checks measure it
# (midway, against the mean of the channel's registers).
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at $pin" }
    list $early $late
}
set offset_pins [concat {*}[lmap {group pins offset} $offset_plan { set pins }]]
set offset_cells [lmap pin $offset_pins { file dirname $pin }]
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[get_full_name $cell] in $offset_cells} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend registers [get_full_name $pin]
}
set report [open $build_dir/reports/11_final_clocks.txt w]
foreach corner {slow fast} {
    set latest 0.0
    set sum 0.0
    foreach pin $registers {
        lassign [arrivals $pin $corner] early late
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
        dict lappend middle [lindex [split $pin .] 0]_$corner [expr {($early + $late) / 2.0}]
    }
    puts $report [format "clk_core %-4s registers %d  midway arrival mean %.1f ps  latest late arrival %.1f ps" \
        $corner [llength $registers] [expr {$sum / [llength $registers]}] $latest]
    foreach pin $offset_pins {
        set values [dict get $middle [lindex [split $pin .] 0]_$corner]
        set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lassign [arrivals $pin $corner] early late
        puts $report [format "offset   %-4s %-34s %.1f ps" $corner $pin [expr {($early + $late) / 2.0 - $reference}]]
    }
}
close $report
puts [exec cat $build_dir/reports/11_final_clocks.txt]

# The shift mode replaces the functional one for this last report.
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
report_clock_slack $build_dir/reports/11_final_shift.txt
