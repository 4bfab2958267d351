# the scan input of one flip-flop in mid-chain taken off its chain
set block [ord::get_db_block]
set port [$block findBTerm "scan_in\[3\]"]
set net [$port getNet]
for {set hop 0} {$hop < 40} {incr hop} {
    set flop "NULL"
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
            set flop [$pin getInst]
        }
    }
    if {$flop eq "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                set net [[[$pin getInst] findITerm Y] getNet]
            }
        }
        continue
    }
    set net [[$flop findITerm QN] getNet]
}
foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
        $pin disconnect
    }
}
