# Hold repair that padded with 3,000 BUFx12f cells named as it names them.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 1} {$index <= 3000} {incr index} {
    set inst [odb::dbInst_create $block $master hold$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
