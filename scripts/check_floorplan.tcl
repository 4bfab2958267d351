foreach name {CHECK_ODB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FLOORPLAN ERROR: $name does not name a file"
        exit 2
    }
}

# settings
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
while {[gets $file line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach name {CPR_START_UTILIZATION DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        puts "FLOORPLAN ERROR: $name is not set in $::env(CHECK_SETTINGS)"
        exit 2
    }
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc um {value} {
    return [expr {double($value) / $::unit}]
}

# routing layers
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "signal routing is set to [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
foreach net {VDD VSS} {
    set layers {}
    set pins {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        fail "supply net $net is missing"
        continue
    }
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set pins [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "$net has no straps on $layer"
        }
    }
    if {[dict keys $pins] ne "M9"} {
        fail "$net pins are on [dict keys $pins], not M9 alone"
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} {
                fail "pin [$port getName] is on $layer"
            }
        }
    }
}

# outline fixed at RTL freeze
set outline [lmap box [list $die $core] {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
foreach name {DIE_AREA CORE_AREA} box $outline {
    foreach want [dict get $settings $name] have $box {
        if {abs($want - $have) > 0.0005} {
            fail "$name is [join $box { }] in the database, not [dict get $settings $name]"
            break
        }
    }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts "die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, [format %.0f $die_area] um2"
if {$die_area > 19021.0} {
    fail "die area [format %.0f $die_area] um2 is over the frozen 19021 um2"
}

# utilisation
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $cells / $area}]
set planned [dict get $settings CPR_START_UTILIZATION]
puts "utilisation [format %.1f $utilisation]% against a start of $planned%"
if {$utilisation < $planned - 2 || $utilisation > $planned + 10} {
    fail "utilisation [format %.1f $utilisation]% is not within -2 to +10 points of the planned $planned%"
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) > 0.02} {
    fail "core aspect [format %.3f $ratio] is not 1.5"
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    fail "[llength $macros] macros found, not 4"
}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $unit)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $unit)}]
foreach macro $macros {
    set box [$macro getBBox]
    set east 0
    set west 0
    foreach pin [$macro getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        if {[$pin_box xMax] >= [$box xMax]} {
            incr east
        } else {
            incr west
        }
    }
    if {$west || !$east} {
        fail "macro [$macro getName] has $west pins off its east edge"
    }
    set left [expr {[$box xMin] - $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set right [expr {[$box xMax] + $halo_x}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {$inst eq $macro} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
            fail "[$inst getName] lies in the halo of [$macro getName]"
            break
        }
    }
}

# pins
proc side {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return [list west $y] }
    if {[$box xMax] >= [$die xMax]} { return [list east $y] }
    if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x] }
    return [list inside 0]
}

set edges [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "pin $name is not placed"
        continue
    }
    lassign [side $port] edge position
    switch -glob $name {
        clk - eq_* { set want west }
        dm_* { set want east }
        ring_* { set want north }
        rst_n - scan_* { set want south }
        default { set want unknown }
    }
    if {$edge ne $want} {
        fail "pin $name is on the $edge edge, not the $want edge"
    }
    dict lappend edges $edge [list $name $position]
}

proc bus_order {items prefix valid frame} {
    set bits {}
    set flags {}
    foreach item $items {
        lassign $item name position
        if {[regexp "^${prefix}_data\\\[(\\d+)\\\]$" $name -> bit]} {
            lappend bits [list $bit $position]
        } elseif {$name in [list $valid $frame]} {
            lappend flags $position
        }
    }
    set bits [lsort -integer -index 0 $bits]
    set previous -1
    foreach bit $bits {
        if {[lindex $bit 1] <= $previous} {
            fail "${prefix}_data\[[lindex $bit 0]\] is not north of the bit below it"
        }
        set previous [lindex $bit 1]
    }
    set half [expr {[llength $bits] / 2}]
    set low [lindex $bits [expr {$half - 1}] 1]
    set high [lindex $bits $half 1]
    if {[llength $flags] != 2} {
        fail "$valid and $frame are not both on the ${prefix} edge"
    }
    foreach flag $flags {
        if {$flag <= $low || $flag >= $high} {
            fail "$valid and $frame do not sit between the X and Y lanes of ${prefix}_data"
        }
    }
}

if {[dict exists $edges west]} {
    bus_order [dict get $edges west] eq eq_valid eq_frame
    set lowest [lindex [lsort -integer -index 1 [dict get $edges west]] 0 0]
    if {$lowest ne "clk"} {
        fail "the southmost pin of the west edge is $lowest, not clk"
    }
}
if {[dict exists $edges east]} {
    bus_order [dict get $edges east] dm dm_valid dm_frame
}
if {[dict exists $edges south]} {
    set westmost [lindex [lsort -integer -index 1 [dict get $edges south]] 0 0]
    if {$westmost ne "rst_n"} {
        fail "the west end of the south edge is $westmost, not rst_n"
    }
}

# scan chains
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
# A net of the chain reaches on through the buffers that timing repair put on it.
proc chain_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            set buffer [$pin getInst]
            if {[$pin isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
                set output [[$buffer findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc reaches_port {nets name} {
    foreach net $nets {
        if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $name] >= 0} {
            return 1
        }
    }
    return 0
}

for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL"} {
        fail "scan port $chain is missing"
        continue
    }
    set nets [chain_nets [$port getNet]]
    set length 0
    while {![reaches_port $nets "scan_out\[$chain\]"]} {
        set next "NULL"
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    set next [$pin getInst]
                }
            }
        }
        if {$next eq "NULL"} break
        dict incr scan_flops [$next getName]
        incr length
        set output [[$next findITerm QN] getNet]
        if {$output eq "NULL" || $length > 100000} break
        set nets [chain_nets $output]
    }
    if {![reaches_port $nets "scan_out\[$chain\]"]} {
        fail "scan chain $chain does not reach scan_out\[$chain\]"
    }
    puts "scan chain $chain: $length flops"
    if {$length == 0 || $length >= 500} {
        fail "scan chain $chain holds $length flops, not 1 to 499"
    }
}
set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
set doubled [llength [dict keys [dict filter $scan_flops script {name count} {expr {$count > 1}}]]]
if {$unchained || $doubled} {
    fail "$unchained scan flops are on no chain and $doubled on more than one"
}

if {[llength $failures]} {
    puts "FLOORPLAN FAIL: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
