proc verdict {word message} {
    puts "LEF $word: $message"
    exit [expr {$word eq "PASS" ? 0 : $word eq "FAIL" ? 1 : 2}]
}

foreach name {CHECK_ODB CHECK_LEF CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict ERROR "$name is not set"
    }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_LEF)] {
    if {![file readable $file]} {
        verdict ERROR "$file cannot be read"
    }
}
file mkdir $::env(CHECK_OUT)

# abstract under test
# A bad case edits the text of a copy, so the views that make built stay as they are.
set lef $::env(CHECK_LEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set file [open $lef]
    set view [read $file]
    close $file
    set original $view
    if {[catch {source $::env(CHECK_CASE)} message]} {
        verdict ERROR "case $::env(CHECK_CASE) does not apply: $message"
    }
    if {$view eq $original} {
        verdict ERROR "case $::env(CHECK_CASE) changed nothing"
    }
    set lef $::env(CHECK_OUT)/[file tail $lef]
    set file [open $lef w]
    puts -nonewline $file $view
    close $file
}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set libraries [$db getLibs]
if {[catch {read_lef -library $lef} message]} {
    verdict ERROR "$lef does not read: $message"
}
set master "NULL"
foreach library [$db getLibs] {
    if {$library in $libraries} continue
    set master [$library findMaster [$block getName]]
}
if {$master eq "NULL"} {
    verdict ERROR "$lef has no macro [$block getName]"
}

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "  $message"
}

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# class and size
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getType] ne "BLOCK"} {
    fault "class is [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "size is [um [$master getWidth]] by [um [$master getHeight]] um, the outline [um $width] by [um $height] um"
}
puts "size [um [$master getWidth]] by [um [$master getHeight]] um, class [$master getType]"

# pins
# Pin shapes are compared exactly, in database units from the outline's lower left corner.
proc pin_shapes {boxes dx dy} {
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
            [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
    }
    return [lsort $shapes]
}

set expected {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set expected [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] \
        [pin_shapes $boxes [$die xMin] [$die yMin]]]
}
set found {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set found [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [pin_shapes $boxes 0 0]]
}

set matched 0
dict for {name pin} $expected {
    if {![dict exists $found $name]} {
        fault "pin $name is missing"
        continue
    }
    lassign $pin direction use shapes
    lassign [dict get $found $name] lef_direction lef_use lef_shapes
    if {$direction ne $lef_direction || $use ne $lef_use} {
        fault "pin $name is $lef_direction $lef_use, the block has $direction $use"
    }
    if {$shapes ne $lef_shapes} {
        set block_text [lmap shape $shapes {format "%s (%s %s) (%s %s)" [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {um $value}]}]
        set lef_text [lmap shape $lef_shapes {format "%s (%s %s) (%s %s)" [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {um $value}]}]
        fault "pin $name has [join $lef_text {, }], the block [join $block_text {, }]"
        continue
    }
    incr matched
}
foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
        fault "pin $name is not a port of the block"
    }
}
puts "pins: [dict size $expected] in the block, [dict size $found] in the abstract, $matched equal in direction, use, layer and position"

# supplies
# The supply pins are the M9 straps.
set supply_layer M9
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $found $name]} continue
    lassign [dict get $found $name] direction lef_use shapes
    if {$lef_use ne $use} {
        fault "supply pin $name is $lef_use, not $use"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne $supply_layer} {
        fault "supply pin $name is on [join $layers {, }], not $supply_layer"
    }
    puts "supply $name: [llength $shapes] straps on [join $layers {, }]"
}

# obstructions
# Every routing layer that holds a wire, a special wire or a cell shape of the block must be obstructed over the block's whole extent.
set used {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict set used [[$via getTopLayer] getName] 1
                dict set used [[$via getBottomLayer] getName] 1
            } else {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            dict set used [[$decoder getLayer] getName] 1
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
foreach cell [dict keys $masters] {
    foreach box [$cell getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            dict set used [[$box getTechLayer] getName] 1
        }
    }
    foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    dict set used [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}

set extent [$block getBBox]
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {[dict exists $obstructed $name]} {
        lassign [dict get $obstructed $name] x0 y0 x1 y1
        dict set obstructed $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set obstructed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set routing {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} {
        lappend routing [$layer getName]
    }
}
if {![llength $routing]} {
    verdict ERROR "no routing layer in use was found in the block"
}
foreach name $routing {
    if {![dict exists $obstructed $name]} {
        fault "layer $name is used by the block and not obstructed"
        continue
    }
    lassign [dict get $obstructed $name] x0 y0 x1 y1
    if {$x0 > [$extent xMin] - [$die xMin] || $y0 > [$extent yMin] - [$die yMin]
        || $x1 < [$extent xMax] - [$die xMin] || $y1 < [$extent yMax] - [$die yMin]} {
        fault "layer $name is obstructed only from ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
    }
}
puts "routing layers in use: [join $routing {, }]; obstructed: [join [dict keys $obstructed] {, }]"

if {[llength $faults]} {
    verdict FAIL "$lef disagrees with $::env(CHECK_ODB), differences: [llength $faults]"
}
verdict PASS "$lef matches $::env(CHECK_ODB) in class, size, [dict size $expected] pins and obstructions"
