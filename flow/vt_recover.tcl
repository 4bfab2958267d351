# threshold recovery
# Synthesis picks SLVT wherever its delay model gains a little, which puts
# more than a quarter of the cells on SLVT. Cells whose worst path keeps
# a margin move back to LVT, which has the same footprint, in rounds from
# the largest margin down, until the share is below the limit. A round that
# costs setup slack is undone for the cells that caused it.
proc cpr_vt_share {} {
    set total 0
    set fast {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            lappend fast $inst
        }
    }
    return [list $total $fast]
}

proc cpr_inst_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cpr_recover_vt {limit_percent margins} {
    set db [ord::get_db]
    set start_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    lassign [cpr_vt_share] total fast
    utl::info FLW 970 "SLVT cells before recovery: [llength $fast] of $total"
    foreach margin $margins {
        if {100.0 * [llength $fast] / $total < $limit_percent} break
        set swapped {}
        foreach inst $fast {
            set slack [cpr_inst_slack $inst]
            if {$slack < $margin} continue
            set name [[$inst getMaster] getName]
            set slow [$db findMaster [regsub {_SL$} $name _L]]
            if {$slow eq "NULL"} continue
            $inst swapMaster $slow
            lappend swapped [list $inst $name]
        }
        estimate_parasitics -placement
        set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
        set undone 0
        if {$wns < min($start_wns, 0.0)} {
            foreach item $swapped {
                lassign $item inst name
                if {[cpr_inst_slack $inst] < 0} {
                    $inst swapMaster [$db findMaster $name]
                    incr undone
                }
            }
            estimate_parasitics -placement
        }
        lassign [cpr_vt_share] total fast
        utl::info FLW 971 "margin $margin ps: [expr {[llength $swapped] - $undone}] cells to LVT, SLVT now [format %.1f [expr {100.0 * [llength $fast] / $total}]]%, WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    }
    if {100.0 * [llength $fast] / $total >= $limit_percent} {
        utl::warn FLW 972 "SLVT share stays at or above $limit_percent%"
    }
}
