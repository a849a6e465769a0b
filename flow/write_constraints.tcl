source flow/settings.tcl
set mode $::env(MODE)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/final/dre_top.odb
set ::clock_tree_built 1
read_sdc constraints/dre_top_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/dre_top_$mode.sdc
