source flow/settings.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, which stores
# and gives out the same value (QN) while SE is low. SI stays open until the
# chains are stitched by location. The reset synchronizers keep their plain
# flops, since scan_mode holds their outputs inactive.
set kept [reset_synchronizer_flops]
foreach inst $kept { set not_scanned($inst) 1 }
puts "SCAN [llength $kept] reset synchronizer flops kept out"
set swapped 0
foreach inst [$block getInsts] {
    if {[info exists not_scanned($inst)]} continue
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master_name]} { error "[$inst getName] is a $master_name, which has no scan twin" }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan flop for [$inst getName] ($master_name)" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops"

save_stage 3_scan
