# A chain of 8,000 buffers hangs on the clk port, like a clock spine that no
# gate stops, so it toggles at idle as much as at full load.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set net [[$block findBTerm clk] getNet]
for {set index 0} {$index < 8000} {incr index} {
    set inst [odb::dbInst_create $block $master spine_buffer_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block spine_net_$index]
    [$inst findITerm Y] connect $net
}
