set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

source flow/settings.tcl
set_thread_count 8

# LIBRARIES
# RVT and LVT only; SLVT stays for the clock tree and timing repair.
foreach lib $slow_libs {
    if {![string match *_SLVT_* $lib]} { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat [lrange $cell_lefs 0 1] $macro_lefs] { read_lef $lef }
set_dont_use $dont_use
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# DESIGN
read_rtl -top dre_top {*}$sources
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n presetn}
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/dre_top.v
write_register_record -flat $out_dir/registers.tsv

# CELLS AND AREA BY UNIT
set registers [all_registers -edge_triggered -cells]
foreach cell $registers { set is_register([get_full_name $cell]) 1 }
set units {}
set area {}
set flops {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} { set unit (top) }
    dict incr units $unit
    set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {$before + [get_property $cell area]}]
    if {[info exists is_register($name)]} { dict incr flops $unit }
}
set report [open $out_dir/units.txt w]
set line [format "%-16s %8s %8s %12s" unit cells flops area_um2]
puts $line
puts $report $line
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    set line [format "%-16s %8d %8d %12.1f" $unit $count $flop_count [dict get $area $unit]]
    puts $line
    puts $report $line
    incr total_cells $count
    incr total_flops $flop_count
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
set line [format "%-16s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
puts $line
puts $report $line
close $report
