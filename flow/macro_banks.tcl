# registers of each delay-line RAM beside its pins
# Global placement pulls the write registers toward the input band, which
# spreads each write bank over the whole width and makes its clock late. They
# go next to the macro pin that they drive or read, as the plan places them,
# east of the channel that is kept for hold buffers. The inverter that a scan
# flop needs on its output moves with it, and buffers that timing-driven
# placement put between a register and its pin are removed, since the wire
# they served is gone.
proc cpr_pin_register {iterm prefix chain} {
    upvar $chain cells
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return ""
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$other eq $iterm || $inst eq [$iterm getInst]} continue
        if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
        if {[[$inst getMaster] isSequential]} {
            if {[string first $prefix [$inst getName]] == 0} {
                return $inst
            }
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set next [expr {[$other isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
            set found [cpr_pin_register $next $prefix cells]
            if {$found ne ""} {
                lappend cells [list $inst $found]
                return $found
            }
        }
    }
    return ""
}

set block [ord::get_db_block]
set moved 0
set chain {}
foreach macro [cpr_macros] {
    set name [$macro getName]
    set prefix [string range $name 0 [string last / $name]]
    set x [expr {[[$macro getBBox] xMax] + [cpr_dbu [expr {$::cpr_macro_halo + $::cpr_macro_channel}]]}]
    foreach iterm [$macro getITerms] {
        set register [cpr_pin_register $iterm $prefix chain]
        if {$register eq ""} continue
        set box [$iterm getBBox]
        $register setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
        incr moved
    }
}

set removed {}
foreach item [lsort -unique $chain] {
    lassign $item inst register
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation {*}[$register getLocation]
    } else {
        lappend removed [$inst getName]
    }
}
if {[llength $removed]} {
    remove_buffers {*}[lmap name $removed {sta::find_instance $name}]
}
utl::info FLW 952 "$moved delay-line RAM registers moved beside their macro pins, [llength $removed] buffers removed"
