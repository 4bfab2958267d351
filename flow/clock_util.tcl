# Put a new clock buffer between net and the given loads, placed at x y in um.
proc cpr_clock_buffer {net loads master x y name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [cpr_dbu $x] [cpr_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

proc cpr_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The builder's dummy loads (clkload) count as no load.
proc cpr_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend loads $iterm
    }
    return $loads
}

# buffer levels between a clock net and the first sink below it
proc cpr_depth {net} {
    set depth 0
    while 1 {
        set next ""
        foreach load [cpr_loads $net] {
            if {[cpr_is_buffer [$load getInst]]} {
                set next [[[$load getInst] findITerm Y] getNet]
                break
            }
        }
        if {$next eq ""} {
            return $depth
        }
        incr depth
        set net $next
    }
}

proc cpr_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [cpr_um [expr {$sum_x / $count}]] [cpr_um [expr {$sum_y / $count}]]]
}

# Split clock pins in halves by position, alternately east-west and north-south.
proc cpr_split {iterms levels} {
    if {$levels == 0} {
        return [list $iterms]
    }
    set axis [expr {$levels % 2 == 0 ? 0 : 1}]
    set keyed [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list [lindex [list $x $y] $axis] $iterm
    }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cpr_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
        [cpr_split [lrange $sorted $half end] [expr {$levels - 1}]]]
}
