# Hold buffers lost from the routed layout. The hold buffers on the paths to
# the eight worst hold endpoints at FF that have two or more of them are
# taken out, their loads go back to the net in front of them, and that net is
# routed again.
set block [ord::get_db_block]

set paths [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
set chosen {}
set endpoints 0
foreach entry [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] {
    set path [lindex $entry 1]
    set buffers {}
    foreach point [get_property $path points] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst ne "" && [string match hold* [get_name $inst]]} { lappend buffers [get_name $inst] }
    }
    set buffers [lsort -unique $buffers]
    if {[llength $buffers] < 2} continue
    foreach name $buffers { dict set chosen $name 1 }
    puts "DAMAGE [get_full_name [get_property $path endpoint]] hold [format %.1f [get_property $path slack]] ps, buffers [join $buffers { }]"
    if {[incr endpoints] == 8} break
}
if {$endpoints < 8} { error "only $endpoints hold endpoints with two hold buffers" }

global_route -start_incremental
set removed 0
set joined {}
foreach name [dict keys $chosen] {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set source [$input getNet]
    set sink [$output getNet]
    if {[llength [$sink getBTerms]]} continue
    foreach iterm [$sink getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $sink
    dict set joined [$source getName] 1
    incr removed
}
global_route -end_incremental
foreach name [dict keys $joined] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_route -droute_end_iter 64 -verbose 0
puts "DAMAGE $removed hold buffers removed, [dict size $joined] nets routed again"
