source flow/settings.tcl
# The constraints are read with the tree built, so that the port budgets
# count from each clock's mean arrival.
load_stage_corners $tree_stage
release_scan_enable
set_propagated_clock [all_clocks]
unset_dont_use {*_ASAP7_75t_SL}

set block [ord::get_db_block]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
report_clock_slack $build_dir/reports/8_before_repair_func.txt

# PORT BUFFERS
# Setup repair may take out the buffer between a port and its logic, which
# it did once on an APB address input. The buffers on port nets stay.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# DESIGN RULES
repair_design

# SETUP AT SS, HOLD AT FF
# Both corners are loaded, so setup repair works on the slow libraries and
# hold repair on whichever corner is worse, which is the fast one.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_clock_slack $build_dir/reports/8_repair_func.txt

# SHIFT MODE HOLD
# In shift mode every register runs on scan_clk, so the crossings between
# the functional clocks and the paths from the scan and functional inputs
# become hold paths that the functional constraints never show. They are
# mended in a mode of their own, which replaces the functional one for the
# rest of the session. The margin is three quarters of the functional one,
# to keep the hold buffers well within their share of the area: at the full
# margin the repair added 3,214 of them.
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin [expr {0.75 * $hold_margin}] -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_slack $build_dir/reports/8_repair_shift.txt

# SHARES
# SLVT share of the cells and hold buffer share of the cell area, spare
# cells left out.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
}
set shares [format "cells %d, area %.1f um2, SLVT %.1f%% of cells, hold buffers %.2f%% of cell area" \
    $cells $area [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $area}]]
puts "REPAIR $shares"
file mkdir $build_dir/reports
set file [open $build_dir/reports/8_repair_shares.txt w]
puts $file $shares
close $file
report_design_area

save_stage 8_repair
