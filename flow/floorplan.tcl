source $::env(CPR_FLOW)/setup.tcl

set block [ord::get_db_block]
set ::cpr_plan [cpr_floorplan]
set plan $::cpr_plan
lassign [cpr_core] x0 y0 x1 y1
utl::info FLW 911 "core [format %.2f [expr {$x1 - $x0}]] x [format %.2f [expr {$y1 - $y0}]] um"
dict for {region area} [dict get $plan area] {
    utl::info FLW 912 "cell area $region [format %.1f $area] um2"
}

# data-flow regions
# Each band holds the cells of its own units and leaves room for repair
# buffers, which join no region. The north strip ends at the macro column.
set north_bottom [lindex [dict get $plan north] 0]
set boxes [dict create]
foreach band {input loop smoothing output} {
    lassign [dict get $plan $band] left right
    set top [expr {$band eq "output" ? $y1 : $north_bottom}]
    dict set boxes $band [list $left $y0 $right $top]
}
dict set boxes north [list $x0 $north_bottom [lindex [dict get $plan macro] 0] $y1]

# The placer diverges on these regions once timing-driven placement resizes
# cells (GPL-0305), so by default they are only reported.
set groups [dict create]
dict for {band box} $boxes {
    lassign $box left bottom right top
    utl::info FLW 913 "region $band x [format %.2f $left] to [format %.2f $right], y [format %.2f $bottom] to [format %.2f $top]"
    if {!$::env(CPR_REGIONS)} continue
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [cpr_dbu $left] [cpr_dbu $bottom] [cpr_dbu $right] [cpr_dbu $top]
    set group [odb::dbGroup_create $region $band]
    dict set groups $band $group
}

set members [dict create]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set band [cpr_region_of $inst]
    if {$band eq "" || ![dict exists $groups $band]} continue
    [dict get $groups $band] addInst $inst
    dict incr members $band
}
dict for {band count} $members {
    utl::info FLW 914 "region $band holds $count cells"
}

source $::env(CPR_FLOW)/macros.tcl
