# Group 20 is taken out whole, and one input of a spare in group 03 is left open.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}g20_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}g20_lo* [$net getName]]} { odb::dbNet_destroy $net }
}
if {!$removed} { error "no spare of group 20 to remove" }

set gate [$block findInst ${spare_prefix}g03_nand2_0]
if {$gate eq "NULL"} { error "no ${spare_prefix}g03_nand2_0 to leave open" }
[$gate findITerm A] disconnect
