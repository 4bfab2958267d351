# Writes the [power] feed points of signoff/cpr.toml from the M9 straps of a
# database: every crossing of a block M9 strap with a chip Pad strap of the
# same net. The chip's Pad mesh repeats with the slice pitch, five VDD and
# five VSS straps a slice, VDD a quarter pitch and VSS three quarters of a
# pitch above each row boundary.
if {![info exists ::env(FEED_ODB)] || ![file exists $::env(FEED_ODB)]} {
    puts "FEED ERROR: FEED_ODB does not name a database"
    exit 2
}
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $unit}]
set rows 5
set pitch [expr {$height / $rows}]

foreach net {VDD VSS} phase {0.25 0.75} {
    set points {}
    set straps 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            incr straps
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$pitch * ($row + $phase)}]
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {!$straps} {
        puts "FEED ERROR: $net has no M9 straps"
        exit 2
    }
    puts "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
}
