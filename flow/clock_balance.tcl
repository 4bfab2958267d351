source $::env(CPR_FLOW)/setup.tcl
source $::env(CPR_FLOW)/clock_util.tcl

# register clock pins below a net, through buffers
proc cpr_sinks {net} {
    set sinks {}
    foreach load [cpr_loads $net] {
        set inst [$load getInst]
        if {[cpr_is_buffer $inst]} {
            lappend sinks {*}[cpr_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks [get_pins [$inst getName]/[[$load getMTerm] getName]]
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set leaf_levels 2

# gates, taps and ungated sinks by clock
# A tap is a net of the built tree that feeds clock gates.
set gates {}
set taps {}
set ungated {}
foreach clock {clk ring_clk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [cpr_loads $net] {
            set inst [$load getInst]
            if {[cpr_is_buffer $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                dict lappend gates $clock $inst
                if {![dict exists $taps $clock] || [lsearch -exact [dict get $taps $clock] $net] < 0} {
                    dict lappend taps $clock $net
                }
            } elseif {[[$inst getMaster] isSequential] || [$inst isBlock]} {
                dict lappend ungated $clock $load
            }
        }
    }
}
set macro_pins {}
foreach macro [cpr_macros] {
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
            dict lappend macro_pins $macro $iterm
        }
    }
}

# two levels below every gate
# The builder leaves a gate with one register unbuffered, which would clock
# that register about two levels early, so short trees get buffers added. A
# wide bank can get a third level from the builder; its tree is rebuilt from
# the sinks as one buffer feeding a buffer for each group of at most 16.
proc cpr_rebuild_two_levels {gate} {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set buffers {}
    set pending [list $gated]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            if {[string match clkload* [$inst getName]]} {
                odb::dbInst_destroy $inst
            } elseif {[cpr_is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $gated
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set levels 0
    while {[llength $sinks] > (16 << $levels)} {
        incr levels
    }
    foreach group [cpr_split $sinks $levels] {
        lassign [cpr_centre $group] x y
        cpr_clock_buffer $gated $group BUFx8_ASAP7_75t_L $x $y clk_group_$::cpr_groups
        incr ::cpr_groups
    }
    set groups [cpr_loads $gated]
    lassign [cpr_centre $groups] x y
    cpr_clock_buffer $gated $groups BUFx16f_ASAP7_75t_L $x $y clk_group_$::cpr_groups
    incr ::cpr_groups
}

set ::cpr_groups 0
set added 0
set rebuilt 0
dict for {clock instances} $gates {
    foreach gate $instances {
        set gated [[$gate findITerm GCLK] getNet]
        set depth [cpr_depth $gated]
        if {$depth > $leaf_levels} {
            cpr_rebuild_two_levels $gate
            incr rebuilt
            continue
        }
        lassign [cpr_centre [cpr_loads $gated]] x y
        for {set level $depth} {$level < $leaf_levels} {incr level} {
            set gated [cpr_clock_buffer $gated [cpr_loads $gated] BUFx4_ASAP7_75t_L $x $y clk_level_$added]
            incr added
        }
    }
}
utl::info FLW 974 "$added buffers added below clock gates, $rebuilt gate trees rebuilt as two levels"

# ungated sinks below a matching buffer
# Free-running registers and the macro clock pins hang on the nearest tap through three buffers, which stand for a gate and its two levels.
proc cpr_nearest_tap {iterm taps} {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set distance 1e18
    foreach tap $taps {
        lassign [[$tap getFirstOutput] getAvgXY] found tap_x tap_y
        set d [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $tap
        }
    }
    return $nearest
}

proc cpr_match_chain {tap sinks masters} {

    foreach sink $sinks {
        $sink disconnect
        $sink connect $tap
    }
    lassign [cpr_centre $sinks] x y
    set net $tap
    foreach master $masters {
        set net [cpr_clock_buffer $net $sinks $master $x $y clk_match_$::cpr_chains]
        incr ::cpr_chains
    }
}

set ::cpr_chains 0
dict for {clock sinks} $ungated {
    set groups {}
    foreach sink $sinks {
        dict lappend groups [cpr_nearest_tap $sink [dict get $taps $clock]] $sink
    }
    dict for {tap group} $groups {
        cpr_match_chain $tap $group {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    }
}

# Each macro gets a chain of its own, whose last buffer drives the two clock pins (25 fF each).
dict for {macro pins} $macro_pins {
    set tap [cpr_nearest_tap [lindex $pins 0] [dict get $taps clk]]
    cpr_match_chain $tap $pins {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

# idle buffers
# Moving the ungated sinks leaves the builder's own branches for them without loads.
proc cpr_idle {inst} {
    if {![string match clkbuf_* [$inst getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    return [expr {$output eq "NULL" || [llength [cpr_loads $output]] == 0}]
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[cpr_idle $inst]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
}
utl::info FLW 975 "$::cpr_chains matching buffers added, $removed idle buffers removed"

# late banks
# Leaf wires differ with the spread of each bank. A gate whose registers are
# clocked more than 30 ps after the mean keeps its depth. It first gets a tap
# buffer of its own beside it, on the net of its old tap's input, and in a
# later round the buffers below it grow one size.
proc cpr_bank_arrivals {gates} {
    set arrivals {}
    foreach gate $gates {
        set latest 0.0
        foreach pin [cpr_sinks [[$gate findITerm GCLK] getNet]] {
            set arrival [get_property $pin arrival_max_rise]
            dict lappend arrivals all $arrival
            set latest [expr {max($latest, $arrival)}]
        }
        dict set arrivals $gate $latest
    }
    return $arrivals
}

set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::cpr_own_taps 0
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set arrivals [cpr_bank_arrivals [dict get $gates clk]]
    set every [dict get $arrivals all]
    set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    set late {}
    dict for {gate latest} $arrivals {
        if {$gate ne "all" && $latest > $mean + 30.0} {
            lappend late $gate
        }
    }
    utl::info FLW 976 "round $round: [format %.1f $mean] ps mean register clock arrival, [llength $late] late gates"
    if {![llength $late] || $round == 3} break
    foreach gate $late {
        set clock_pin [$gate findITerm CLK]
        set tap [[[$clock_pin getNet] getFirstOutput] getInst]
        if {[llength [cpr_loads [$clock_pin getNet]]] > 1} {
            lassign [$gate getLocation] x y
            set name clk_own_tap_$::cpr_own_taps
            incr ::cpr_own_taps
            cpr_clock_buffer [[$tap findITerm A] getNet] [list $clock_pin] [[$tap getMaster] getName] \
                [cpr_um $x] [cpr_um $y] $name
            continue
        }
        foreach iterm [cpr_loads [[$gate findITerm GCLK] getNet]] {
            set inst [$iterm getInst]
            if {![cpr_is_buffer $inst]} continue
            foreach below [concat [list $iterm] [cpr_loads [[$inst findITerm Y] getNet]]] {
                set buffer [$below getInst]
                if {![cpr_is_buffer $buffer]} continue
                set master [[$buffer getMaster] getName]
                if {[dict exists $larger $master]} {
                    $buffer swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                }
            }
        }
    }
}
