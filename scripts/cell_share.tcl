if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "SHARE ERROR: CHECK_ODB does not name a database"
    exit 2
}
set slvt_limit 25.0
set gated_limit 90.0

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# threshold voltage of placed standard cells
set counted 0
set skipped [dict create]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isBlock]} {
        dict incr skipped macro
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr skipped [regsub {x?[0-9p]*(_ASAP7.*)?$} $name {}]
        continue
    }
    if {![$inst isPlaced]} {
        puts "SHARE ERROR: [$inst getName] is not placed"
        exit 2
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        puts "SHARE ERROR: [$inst getName] is a $name, whose threshold voltage is not known"
        exit 2
    }
    dict incr flavours $flavour
    incr counted
}
if {$counted == 0} {
    puts "SHARE ERROR: no placed standard cells"
    exit 2
}
set slvt [expr {100.0 * [dict get $flavours SL] / $counted}]
puts "standard cells counted: $counted (LVT [dict get $flavours L], RVT [dict get $flavours R], SLVT [dict get $flavours SL])"
puts "left out: [join [lmap {kind count} $skipped {string cat "$kind $count"}] {, }]"

# flops behind clock gates
set flops 0
set gated 0
set free [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    set source "unconnected"
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set source [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
            set source gate
            break
        }
        if {![is_repeater $cell]} {
            set source [[$cell getMaster] getName]
            break
        }
        set net "NULL"
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    if {$source eq "gate"} {
        incr gated
    } else {
        dict lappend free [regsub {\$.*$} [[$inst getModule] getName] {}] [$inst getName]
    }
}
if {$flops == 0} {
    puts "SHARE ERROR: no flip-flops"
    exit 2
}
set share [expr {100.0 * $gated / $flops}]
puts "flip-flops behind a clock gate: $gated of $flops"
dict for {module names} $free {
    puts "  ungated in $module: [llength $names] ([lrange $names 0 1])"
}

set verdict PASS
if {$slvt > $slvt_limit} {
    set verdict FAIL
}
if {$share < $gated_limit} {
    set verdict FAIL
}
puts [format "SHARE %s: SLVT %.1f%% of standard cells (at most %.0f%%), %.1f%% of flip-flops gated (at least %.0f%%)" \
    $verdict $slvt $slvt_limit $share $gated_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
