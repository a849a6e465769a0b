# The global router's guides of a saved database, for the demand map
# (scripts/picture_congestion.py): GUIDES_STAGE names the database in the
# build folder, GUIDES_OUT the file.
source flow/settings.tcl
read_libraries
read_db $build_dir/$::env(GUIDES_STAGE).odb
write_guides $::env(GUIDES_OUT)
write_def $::env(GUIDES_OUT).def
