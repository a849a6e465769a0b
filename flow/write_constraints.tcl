source flow/settings.tcl
set mode $::env(MODE)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/final/dre_top.odb
set ::clock_tree_built 1
read_sdc constraints/dre_top_$mode.sdc
set_propagated_clock [all_clocks]
set sdc $handoff_dir/dre_top_$mode.sdc
write_sdc $sdc

# RESOLVED CONSTRAINTS CHECK
# The written file must stand alone: no sourced helper, no file named from
# outside the hand-off, and scan_en or the scan flops' SE held as the mode
# holds them.
set sdc_in [open $sdc]
set lines [split [read $sdc_in] \n]
close $sdc_in
set misses 0
foreach line $lines {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s\[;])(source|read_\w+|open|exec)\s} $line]
        || [regexp {(^|[\s\{"])(/|~|\.\./)} $line]
        || [regexp {\.(tcl|sdc|lib|gz|v|spef|def|odb)\M} $line]} {
        puts "MISS reads outside the hand-off: [string range $line 0 120]"
        incr misses
    }
}
set port_held [expr {[lsearch -regexp $lines {^set_case_analysis [01] \[get_ports \{?scan_en\}?\]}] >= 0}]
if {$mode eq "func"} {
    if {[lsearch -regexp $lines {^set_case_analysis 0 \[get_ports \{?scan_en\}?\]}] < 0} {
        puts "MISS scan_en is not held at 0"
        incr misses
    }
    set held "scan_en held at 0"
} else {
    # Shift mode holds the scan flops' SE pins, spares aside, and leaves
    # scan_en and the clock gates' SE pins free.
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
        incr scan_flops
    }
    set held_pins [llength [lsearch -all -regexp $lines {^set_case_analysis 1 \[get_pins \{?[^ ]+/SE\}?\]$}]]
    if {$held_pins != $scan_flops} {
        puts "MISS SE held at 1 on $held_pins pins, against $scan_flops scan flops"
        incr misses
    }
    if {$port_held} {
        puts "MISS scan_en is held, so no clock passes the clock gates"
        incr misses
    }
    set held "SE held at 1 on $held_pins scan flops, scan_en free"
}
if {$misses} {
    puts "SDC FAIL dre_top_$mode.sdc ($misses misses)"
    exit 1
}
puts "SDC PASS dre_top_$mode.sdc, [llength $lines] lines, $held"
