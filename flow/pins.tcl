set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [cpr_um [$die xMin]]
set die_y0 [cpr_um [$die yMin]]
set die_x1 [cpr_um [$die xMax]]
set die_y1 [cpr_um [$die yMax]]
lassign [cpr_core] x0 y0 x1 y1
set plan $::cpr_plan

proc cpr_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc cpr_bus {name} {
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$port getName] -> bit]} {
            lappend bits $bit
        }
    }
    return [lmap bit [lsort -integer $bits] {format {%s[%d]} $name $bit}]
}

# west and east edges
# Lanes ascend from south to north in bit order, the valid and frame pins sit
# between the X and Y lanes, and both edges use the same rows so that each
# lane crosses the block on one band. The clock takes the southwest corner.
set eq_bits [cpr_bus eq_data]
set dm_bits [cpr_bus dm_data]
set lanes [expr {[llength $eq_bits] / 20}]
set half [expr {20 * $lanes / 2}]
set west [concat [lrange $eq_bits 0 [expr {$half - 1}]] eq_valid eq_frame [lrange $eq_bits $half end]]
set east [concat [lrange $dm_bits 0 [expr {$half - 1}]] dm_valid dm_frame [lrange $dm_bits $half end]]
set bottom [expr {$y0 + 2.0}]
set pitch [expr {($y1 - 1.0 - $bottom) / ([llength $west] - 1)}]

place_pin -pin_name clk -layer M4 -location [list $die_x0 [cpr_track [expr {$y0 + 0.5}] 0.012 0.048]] -pin_size {0.2 0.024} -force_to_die_boundary
set slot 0
foreach west_pin $west east_pin $east {
    set y [cpr_track [expr {$bottom + $slot * $pitch}] 0.012 0.048]
    place_pin -pin_name $west_pin -layer M4 -location [list $die_x0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
    place_pin -pin_name $east_pin -layer M4 -location [list $die_x1 $y] -pin_size {0.2 0.024} -force_to_die_boundary
    incr slot
}

# north edge
# The ring node sits in the north strip west of the macro column, with the
# beat entering on the west side of the clock and reset and leaving east of it.
set north [concat ring_in_valid ring_in_sop [cpr_bus ring_in_data] ring_clk ring_rst_n \
    ring_out_valid ring_out_sop [cpr_bus ring_out_data]]
set strip_end [lindex [dict get $plan macro] 0]
set step 2.0
set start [expr {$x0 + ($strip_end - $x0 - $step * ([llength $north] - 1)) / 2}]
set slot 0
foreach pin $north {
    set x [cpr_track [expr {$start + $slot * $step}] 0.012 0.048]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_y1] -pin_size {0.024 0.2} -force_to_die_boundary
    incr slot
}

# south edge
# Reset and test controls sit at the west end. Each compute chain covers one
# of eight slices of the core from west to east, so its input and output
# pins sit under the middle of that slice. The ring chain enters at the west.
set south [list rst_n $x0 scan_mode [expr {$x0 + 1.5}] scan_en [expr {$x0 + 3.0}] \
    {scan_in[8]} [expr {$x0 + 4.5}] {scan_out[8]} [expr {$x0 + 6.0}]]
set slice [expr {($x1 - $x0 - 8.0) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set middle [expr {$x0 + 8.0 + ($chain + 0.5) * $slice}]
    lappend south "scan_in\[$chain\]" [expr {$middle - 0.75}] "scan_out\[$chain\]" [expr {$middle + 0.75}]
}
foreach {pin x} $south {
    set x [cpr_track [expr {max($x, $x0 + 0.5)}] 0.012 0.048]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_y0] -pin_size {0.024 0.2} -force_to_die_boundary
}

# every port placed
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        utl::error FLW 920 "port [$port getName] has no place in the floorplan"
    }
}
