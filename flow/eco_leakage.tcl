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

# LVT and RVT cells on the worst setup paths swapped for their SLVT twins
# The detailed route can leave a path a few ps short on the extracted wires, and the final stage and the ECO must not move
# a cell there. Each round swaps the data cells and flip-flops on the paths under the margin and times the block again.
# Cells that drive a clock net and clock gates are left alone, so that the clock tree keeps its cells.
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc eco_speed_swap {margin rounds} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set cells {}
        foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL"} continue
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]] || [eco_drives_clock $inst]} continue
                if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} continue
                set twin [[ord::get_db] findMaster ${stem}SL]
                if {$twin ne "NULL"} {
                    dict set cells [$inst getName] [list $inst $twin]
                }
            }
        }
        if {![dict size $cells]} {
            break
        }
        dict for {name swap} $cells {
            lassign $swap inst twin
            $inst swapMaster $twin
            incr swapped
        }
    }
    return $swapped
}

# cells on paths under the hold margin swapped for their next slower twin
# A routed scan hop with no cell between its flip-flops can end a fraction of a ps under zero at the fast corner, and no
# cell may move here. The launch flip-flop and the data cells of each such path take their next slower flavour (SLVT to
# LVT, LVT to RVT), which shares footprint and pins, wherever each of their pins keeps the setup margin at the slow corner.
proc eco_hold_swap {margin setup_margin rounds} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set cells {}
        foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
            set pins [[$end path] pins]
            foreach pin [lrange $pins 0 end-1] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL"} continue
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]] || [eco_drives_clock $inst]} continue
                if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} continue
                set twin [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
                if {$twin eq "NULL"} continue
                set worst 1e9
                foreach other [get_pins -of_objects [get_cells [$inst getName]]] {
                    set slack [get_property $other slack_max]
                    if {[string is double -strict $slack]} {
                        set worst [expr {min($worst, $slack)}]
                    }
                }
                if {$worst >= $setup_margin} {
                    dict set cells [$inst getName] [list $inst $twin]
                }
            }
        }
        if {![dict size $cells]} {
            break
        }
        dict for {name swap} $cells {
            lassign $swap inst twin
            $inst swapMaster $twin
            incr swapped
        }
    }
    return $swapped
}

# causal loop logic with setup slack swapped for its RVT twin
# At an odd WINDOW the causal loop runs on every edge, so its logic draws as much at partial load as at full load. Every LVT
# and SLVT logic cell of the loop with the margin of slack takes its RVT twin at once. The swaps on or beside any path
# that then ends under the floor are undone, until no such path is left, because a margin per cell does not hold for a
# whole path of slower cells.
proc eco_loop_rvt_swap {patterns margin floor} {
    set block [ord::get_db_block]
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set inside 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [eco_drives_clock $inst]} continue
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} continue
        set twin [[ord::get_db] findMaster ${stem}R]
        if {$twin eq "NULL"} continue
        set worst 1e9
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        if {$worst >= $margin} {
            dict set swapped $name [list $inst $master $twin]
        }
    }
    dict for {name swap} $swapped {
        lassign $swap inst master twin
        $inst swapMaster $twin
    }

    for {set round 0} {$round < 40} {incr round} {
        set undo {}
        foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL"} continue
                set near [list $inst]
                set net [sta::sta_to_db_net [$pin net]]
                if {$net ne "NULL"} {
                    lappend near {*}[lmap iterm [$net getITerms] {$iterm getInst}]
                }
                foreach other $near {
                    if {[dict exists $swapped [$other getName]]} {
                        lappend undo [$other getName]
                    }
                }
            }
        }
        if {![llength $undo]} break
        foreach name [lsort -unique $undo] {
            lassign [dict get $swapped $name] inst master twin
            $inst swapMaster $master
            dict unset swapped $name
        }
    }
    return [dict size $swapped]
}

# worst slack of one corner and side, in ps
proc eco_worst_slack {corner side} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        if {$worst eq {} || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    return [sta::format_time $worst 2]
}
