# The second flop of chain 2 is cut out of the chain, and the third takes
# its scan input from the first.
set block [ord::get_db_block]

proc next_flop {net} {
    while {$net ne "NULL"} {
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} {
                return [$pin getInst]
            }
            if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
                set next [[[$pin getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

set first [next_flop [[$block findBTerm "scan_in\[2\]"] getNet]]
set second [next_flop [[$first findITerm QN] getNet]]
set third [next_flop [[$second findITerm QN] getNet]]
[$second findITerm SI] disconnect
set input [$third findITerm SI]
$input disconnect
$input connect [[$first findITerm QN] getNet]
