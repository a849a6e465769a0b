# Worst path of each clk_core path class, setup at SS and, once the tree is
# built, hold at FF. CLASS_STAGE names the database in the build folder;
# placed stages are timed on placement estimates with ideal clocks, routed
# ones (CLASS_SPEF, a folder with dre_top_SS.spef and dre_top_FF.spef) on
# the flow's extraction.
source flow/settings.tcl
set stage $::env(CLASS_STAGE)
if {![regexp {^([0-9]+)_} $stage -> number]} { error "stage $stage has no number" }
set tree [expr {$number >= 7}]
load_stage_corners $stage constraints/dre_top_func.sdc $tree
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef -corner slow $::env(CLASS_SPEF)/dre_top_SS.spef
    read_spef -corner fast $::env(CLASS_SPEF)/dre_top_FF.spef
} else {
    estimate_parasitics -placement
}
if {$tree} { set_propagated_clock [all_clocks] }

# CLASSES
# Name, then -from and -to patterns (registers by name, pins or ports).
set classes {
    queue_read      {cells u_ch*.u_queue.u_rf.u_macro}  {}
    queue_macro_in  {}                                  {pins u_ch*.u_queue.u_rf.u_macro/*}
    head_in         {cells {u_ch*.u_banks.* u_ch*.u_ranks.* u_ch*.u_sched.* u_ch*.u_refresh.* u_ch*.u_queue.prefetch*}} {cells u_ch*.u_queue.head*}
    head_out        {cells u_ch*.u_queue.head*}         {cells {u_ch*.u_banks.* u_ch*.u_ranks.* u_ch*.u_sched.* u_ch*.u_refresh.*}}
    bank_reload     {}                                  {cells u_ch*.u_banks.*}
    rank_reload     {}                                  {cells u_ch*.u_ranks.*}
    scheduler       {}                                  {cells u_ch*.u_sched.*}
    refresh         {}                                  {cells u_ch*.u_refresh.*}
    pattern_sram    {cells u_ch*.u_pattern.u_sram.u_macro} {}
    pattern         {}                                  {cells u_ch*.u_pattern.*}
    compare         {}                                  {cells u_ch*.u_compare.*}
    unpack          {}                                  {cells u_unpack.*}
    dfi_out         {}                                  {ports dfi*}
    dfi_in          {ports dfi*}                        {}
    regs_core       {}                                  {cells u_regs.u_core.*}
    issue_loop      {cells {u_ch*.u_banks.* u_ch*.u_ranks.* u_ch*.u_sched.*}} {cells {u_ch*.u_banks.* u_ch*.u_ranks.*}}
    queue_to_head   {cells u_ch*.u_queue.u_rf.u_macro}  {cells u_ch*.u_queue.head*}
    ingest_to_queue {cells {u_ingest.* u_unpack.*}}     {cells u_ch*.u_queue.*}
    compare_to_mismatch {cells u_ch*.u_compare.*}       {cells u_mismatch.*}
    compare1_to_mismatch {cells u_ch1.u_compare.*}      {cells u_mismatch.*}
    limits_to_trackers {cells u_regs.u_core.*}          {cells {u_ch*.u_banks.* u_ch*.u_ranks.*}}
    stop_to_scheduler {cells u_regs.u_core.stop*}       {cells u_ch*.u_sched.*}
    all_clk_core    {}                                  {}
}

proc objects {spec} {
    if {$spec eq ""} { return {} }
    lassign $spec kind pattern
    switch $kind {
        cells { get_cells -quiet $pattern }
        pins { get_pins -quiet $pattern }
        ports { get_ports -quiet $pattern }
    }
}

proc worst {delay from to} {
    set args [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$delay eq "max"} { lappend args -scene slow } else { lappend args -scene fast }
    if {[llength $from]} { lappend args -from $from }
    if {[llength $to]} { lappend args -to $to }
    set paths [find_timing_paths {*}$args -path_group clk_core]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set out [open $build_dir/reports/classes_$stage.txt w]
foreach {name from to} $classes {
    set from_objects [objects $from]
    set to_objects [objects $to]
    if {($from ne "" && ![llength $from_objects]) || ($to ne "" && ![llength $to_objects])} {
        error "class $name matches nothing"
    }
    foreach delay [expr {$tree ? {max min} : {max}}] {
        set result [worst $delay $from_objects $to_objects]
        if {$result eq ""} { set line [format "%-20s %-5s no path" $name [expr {$delay eq "max" ? "setup" : "hold"}]] } else {
            lassign $result slack start end
            set line [format "%-20s %-5s %8.1f ps  %s -> %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
        }
        puts "CLASS $line"
        puts $out $line
    }
}
close $out
