source flow/settings.tcl
# The first library sets the command units for the platform's RC script.
read_liberty [lindex $slow_libs 0]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance; the platform's
# values are set here, as the sign-off does.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
