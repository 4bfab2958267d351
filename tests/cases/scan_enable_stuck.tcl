# The first flop of chain 3 takes its scan enable from eq_valid, which is
# held low in shift, so it captures its functional input.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set first "NULL"
while {$first eq "NULL"} {
    set next "NULL"
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            set first [$pin getInst]
        } elseif {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
            set next [[[$pin getInst] findITerm Y] getNet]
        }
    }
    if {$first eq "NULL"} {
        set net $next
    }
}
set enable [$first findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm eq_valid] getNet]
