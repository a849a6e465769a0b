# The first spare pin that SPARE_MAP lists is left open, and an input of a
# free spare in group 03 moves to a signal net of the register block.
set block [ord::get_db_block]
set channel [open $::env(SPARE_MAP)]
set taken ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)} $line -> cell pin] && [string first $spare_prefix $cell] == 0} {
        set taken [$block findInst $cell]
        break
    }
}
close $channel
if {$taken eq "" || $taken eq "NULL"} { error "SPARE_MAP names no spare of this layout to leave open" }
[$taken findITerm $pin] disconnect

set gate [$block findInst ${spare_prefix}g03_nand2_0]
set net [$block findNet u_regs._1468_]
if {$gate eq "NULL" || $net eq "NULL"} { error "no ${spare_prefix}g03_nand2_0 or u_regs._1468_ to connect" }
[$gate findITerm A] disconnect
[$gate findITerm A] connect $net
