source flow/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage constraints/dre_top_$mode.sdc
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_slack $build_dir/reports/${stage}_$mode.txt
