# A repair that went too far: three cells in five swapped to SLVT.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base] || [string match TAPCELL* $name]} continue
    if {[incr index] % 5 < 3} { $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] }
}
