source flow/settings.tcl
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# LIBRARIES OF THE CORNER
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/final/dre_top.odb

# CONSTRAINTS
# The timing view is written from a copy of the functional SDC without its
# driving cells, which would otherwise count into every arc of the view.
set sdc_in [open constraints/dre_top_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $handoff_dir/func_no_drivers.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $build_dir/final/dre_top.spef

# VIEWS
write_timing_model -library_name dre_top_$corner $handoff_dir/dre_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/dre_top.lef
    write_verilog $handoff_dir/dre_top.v
    file copy -force $build_dir/final/dre_top.spef $handoff_dir/dre_top.spef
    file copy -force $build_dir/final/dre_top.gds $handoff_dir/dre_top.gds
}
