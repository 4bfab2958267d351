source $::env(CPR_FLOW)/setup.tcl
source $::env(CPR_FLOW)/clock_util.tcl

proc cpr_raise_gate {gate} {
    set tap_buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
    set above [[[$tap_buffer getInst] findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $above
}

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
# The builder leaves a gate with one register unbuffered, which would clock that register about two levels early. A bank that needed a third level hangs its gate on the net above its tap instead.
set added 0
set raised 0
dict for {clock instances} $gates {
    foreach gate $instances {
        set gated [[$gate findITerm GCLK] getNet]
        set depth [cpr_depth $gated]
        if {$depth > $leaf_levels} {
            cpr_raise_gate $gate
            incr raised
            continue
        }
        lassign [cpr_centre [cpr_loads $gated]] x y
        for {set level $depth} {$level < $leaf_levels} {incr level} {
            set gated [cpr_clock_buffer $gated [cpr_loads $gated] BUFx4_ASAP7_75t_L $x $y clk_level_$added]
            incr added
        }
    }
}
utl::info FLW 974 "$added buffers added below clock gates, $raised gates raised one level"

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

# late banks one level up
# Leaf wires differ with the spread of each bank. A gate whose registers are clocked more than 30 ps after the mean is hung on the net above its tap, which is about 40 ps earlier.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
set every {}
foreach gate [dict get $gates clk] {
    set latest 0.0
    foreach pin [cpr_sinks [[$gate findITerm GCLK] getNet]] {
        set arrival [get_property $pin arrival_max_rise]
        lappend every $arrival
        set latest [expr {max($latest, $arrival)}]
    }
    dict set arrivals $gate $latest
}
set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
set late 0
dict for {gate latest} $arrivals {
    set tap_buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$latest > $mean + 30.0 && [string match clk_tap_* [[$tap_buffer getInst] getName]]} {
        cpr_raise_gate $gate
        incr late
    }
}
estimate_parasitics -placement
utl::info FLW 976 "[format %.1f $mean] ps mean register clock arrival, $late late gates raised one level"
