source flow/settings.tcl
load_stage_corners 10_detail_route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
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

# SIGN-OFF TIMING ESTIMATE
# The extraction reaches the timer only through a SPEF, which is read back
# for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/dre_top.spef
read_spef -corner slow $final_dir/dre_top.spef
read_spef -corner fast $final_dir/dre_top.spef
file mkdir $build_dir/reports
report_clock_slack $build_dir/reports/11_final_func.txt
report_design_area

# The shift mode replaces the functional one for this last report.
read_sdc -mode shift constraints/dre_top_shift.sdc
set_propagated_clock [all_clocks]
report_clock_slack $build_dir/reports/11_final_shift.txt
