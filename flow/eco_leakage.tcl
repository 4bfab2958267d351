# SLVT logic with setup slack to spare swapped for its LVT twin
# The Vt flavours share footprint and pins, so a swap moves no cell and no wire. Flip-flops, clock gates and every cell on a
# clock net are left alone, so that the clock tree keeps its cells. Slack is read for all cells before any swap, so the
# margin must cover every swapped cell on one path together.
proc eco_leakage_swap {margin} {
    set block [ord::get_db_block]
    set swaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_SL $name] || [$master isSequential] || [string match ICG* $name]} continue
        set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
        if {$twin eq "NULL"} continue
        set keep 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set keep 1
            }
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $margin} {
                set keep 1
            }
        }
        if {!$keep} {
            lappend swaps $inst $twin
        }
    }
    foreach {inst twin} $swaps {
        $inst swapMaster $twin
    }
    return [expr {[llength $swaps] / 2}]
}
