source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and the routed clock nets. Signal wires, the supply grid and
# fill are left out, so that the floorplan stays readable.
set hidden {Nets/Signal Nets/Reset Nets/Power Nets/Ground Instances/Physical/Fill\ cell Misc/Instances/Names Misc/Instances/Pins}
save_image -width 480 {*}[concat {*}[lmap name $hidden { list -display_option [list $name false] }]] $::env(PICTURE)
