# An ECO database whose new pclk flop lost its scan input, so chain 4 breaks
# at u_regs.control[2].
set flop [[ord::get_db_block] findInst {u_regs.control[2]$_DFFE_PP_}]
if {$flop eq "NULL"} { error "no u_regs.control[2] in the ECO database" }
[$flop findITerm SI] disconnect
