# One clock pin, chosen by DELAYED_PIN, reached 300 ps late, as behind a
# detoured leaf wire. The delay goes in as an SDF interconnect delay.
set pin [lindex [get_pins $::env(DELAYED_PIN)] 0]
if {$pin eq ""} { error "no pin matches $::env(DELAYED_PIN)" }
set net [get_nets -of_objects $pin]
set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
if {$driver eq ""} { error "no driver on [get_full_name $net]" }

proc sdf_name {name} { regsub -all {[^A-Za-z0-9_/]} $name {\\&} }
file mkdir build/checks
set sdf_file build/checks/clock_pin_late.sdf
set sdf [open $sdf_file w]
puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"dre_top\") (DIVIDER /) (TIMESCALE 1ps)"
puts $sdf " (CELL (CELLTYPE \"dre_top\") (INSTANCE)"
puts $sdf "  (DELAY (ABSOLUTE (INTERCONNECT [sdf_name [get_full_name $driver]] [sdf_name [get_full_name $pin]] (300:300:300) (300:300:300))))))"
close $sdf
read_sdf $sdf_file
puts "NOTE [get_full_name $pin] delayed by 300 ps"
