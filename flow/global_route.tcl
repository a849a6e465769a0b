source flow/settings.tcl
load_stage_corners 8_repair
release_scan_enable
set_propagated_clock [all_clocks]
unset_dont_use {*_ASAP7_75t_SL}
set_global_routing_layer_adjustment $signal_layers 0.25

# ROUTE
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $build_dir/reports/9_before_repair_func.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slack $build_dir/reports/9_global_route_func.txt

# SHIFT MODE HOLD
# As in the repair stage, on the global routes. The shift mode replaces the
# functional one for the rest of the session.
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin [expr {0.75 * $hold_margin}] -max_buffer_percent 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slack $build_dir/reports/9_global_route_shift.txt

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build_dir/reports/9_antennas.txt
report_design_area

save_stage 9_global_route
