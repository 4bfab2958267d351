# filler runs by row
# New cells go only on sites that fillers hold, nearest their target, so that every routed cell keeps its place and only the fillers under a new cell are removed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {row_y cells} $fillers {
    dict set fillers $row_y [lsort -integer -index 0 $cells]
}
set removed_spans {}
set farthest 0

proc cpr_place_on_fill {inst x y} {
    global fillers row_orient site_width removed_spans farthest
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row_y [dict keys $fillers] {list [expr {abs($row_y - $y)}] $row_y}]]
    set best {}
    foreach row $rows {
        lassign $row distance_y row_y
        if {$best ne {} && $distance_y >= [lindex $best 0]} break
        set cells [dict get $fillers $row_y]
        lappend cells {{} {} {}}
        set start {}
        set end {}
        foreach cell $cells {
            lassign $cell x_min x_max
            if {$start ne {} && $x_min eq $end} {
                set end $x_max
                continue
            }
            if {$start ne {} && $end - $start >= $width} {
                set site_x [expr {min(max($x, $start), $end - $width)}]
                set site_x [expr {$start + ($site_x - $start) / $site_width * $site_width}]
                set cost [expr {abs($site_x - $x) + $distance_y}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $site_x $row_y]
                }
            }
            set start $x_min
            set end $x_max
        }
    }
    if {$best eq {}} {
        utl::error FLW 990 "no filler run is wide enough for [$inst getName]"
    }

    lassign $best cost site_x row_y
    set farthest [expr {max($farthest, $cost)}]
    set kept {}
    foreach cell [dict get $fillers $row_y] {
        lassign $cell x_min x_max filler
        if {$x_min < $site_x + $width && $x_max > $site_x} {
            lappend removed_spans [list $row_y $x_min $x_max]
            odb::dbInst_destroy $filler
        } else {
            lappend kept $cell
        }
    }
    dict set fillers $row_y $kept
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
}
