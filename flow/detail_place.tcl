source flow/settings.tcl
load_stage 5_scan_stitch
release_scan_enable
set_global_routing_layer_adjustment $signal_layers 0.25

# REPAIR
# Ports get buffers, and scan_en and the other wide nets get buffer trees
# under the fan-out limit before the cells are legalized.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout [lindex $tie_cells 2]/[lindex $tie_cells 3]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_slack $build_dir/reports/6_detail_place_func.txt
report_design_area

save_stage 6_detail_place
