# every second scan flop clocked straight from the clk port
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[incr count] % 2} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root
}
