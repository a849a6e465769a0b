source flow/settings.tcl
load_stage_corners 9_global_route
set_propagated_clock [all_clocks]

detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/10_antennas.txt

save_stage 10_detail_route
