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
# outside the hand-off, and scan_en held as the mode holds it.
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
set scan_enable [dict get {func 0 shift 1} $mode]
if {[lsearch -regexp $lines "^set_case_analysis $scan_enable \\\[get_ports \\{?scan_en\\}?\\\]"] < 0} {
    puts "MISS scan_en is not held at $scan_enable"
    incr misses
}
if {$misses} {
    puts "SDC FAIL dre_top_$mode.sdc ($misses misses)"
    exit 1
}
puts "SDC PASS dre_top_$mode.sdc, [llength $lines] lines, scan_en held at $scan_enable"
