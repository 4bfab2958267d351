set block [ord::get_db_block]
set plan $::cpr_plan
lassign [cpr_core] x0 y0 x1 y1
set height [expr {$y1 - $y0}]
set macros [cpr_macros]
set columns [dict get $plan columns]
set macro_width [cpr_um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [cpr_um [[[lindex $macros 0] getMaster] getHeight]]
set column [expr {$::cpr_macro_halo + $macro_width + $::cpr_macro_channel}]
set column_x [lindex [dict get $plan macro] 0]
utl::info FLW 910 "[llength $macros] macros in $columns column(s) from x = [format %.2f $column_x] um"

# delay-line macros
# Macro k holds lane k, whose pins sit in band k of the west and east edges,
# so each macro is centred on its own lane band. With two columns the X lanes
# share the south half and the Y lanes the north half. Every macro is
# mirrored so that its pins, which the kit puts on the west edge, face east.
# The rows east of a macro start one halo from its edge and must start on a
# site, so that edge sets the x position; the macro itself needs no site.
# The macro pins on M4 must land on the M4 tracks, which repeat every
# 0.048 um from the die origin, and the macro on a row boundary, every
# 0.27 um from the core origin at 1.08 um. Both hold at every multiple of
# 2.16 um from the die origin.
set site [[lindex [$block getRows] 0] getSite]
set site_width [cpr_um [$site getWidth]]
set grid 2.16
set rows [expr {[llength $macros] / $columns}]
set index 0
foreach macro $macros {
    if {$columns == 1} {
        set col 0
        set centre [expr {$y0 + ($index + 0.5) * $height / [llength $macros]}]
    } else {
        set col [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set centre [expr {$y0 + ($row + 0.5) * $height / $rows}]
    }
    set x [expr {$column_x + $col * $column + $::cpr_macro_halo}]
    set y [expr {$centre - $macro_height / 2}]
    set y [expr {max($y0 + $::cpr_macro_halo, min($y, $y1 - $::cpr_macro_halo - $macro_height))}]
    set east_rows [expr {$x0 + round(($x + $macro_width + $::cpr_macro_halo - $x0) / $site_width) * $site_width}]
    set x [expr {$east_rows - $macro_width - $::cpr_macro_halo}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation MY -exact
    $macro setPlacementStatus FIRM
    incr index
}

# pin channels
# The strip on the pin side of each macro takes the read data registers and
# the hold buffers of every macro input, so placement may fill it only half.
# It starts past the halo and the end caps of the cut rows, because the
# detailed placer counts a fixed cell under a blockage as out of its row.
foreach macro $macros {
    set box [$macro getBBox]
    set east [cpr_um [$box xMax]]
    set start [expr {$east + $::cpr_macro_halo + 2 * $site_width}]
    create_blockage -region [list $start [cpr_um [$box yMin]] [expr {$east + $::cpr_macro_channel}] [cpr_um [$box yMax]]] -max_density 50
}
cpr_check_macros
