set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# cells by unit, in the floorplan regions
# Each row gives the highlight group, the colour in which the GUI draws that
# group, the name in the key and the instance names of the units.
set regions {
    0 #28e628 "input band" {u_in/* u_derot_tent* u_slicer* u_corr/*}
    8 #e6a428 "loop core" {u_history/* u_runsum/* u_cordic_causal/* u_sincos_causal/* eco*_cordic_*}
    2 #28e6e6 "smoothing" {u_wiener/* u_cordic_smooth/* u_sincos_smooth/* eco*_tap*}
    3 #e628e6 "delay line" {u_delay/*}
    4 #e62828 "output band" {u_derot_final* gen_out* final_* dm_*}
    7 #2828e6 "north strip" {u_ring/* u_cfg_xfer/* u_ring_rst_sync/*}
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
foreach {group colour name patterns} $regions {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

# key, two rows below the die
set key [concat $regions {- #a0a0a0 "other cells" {} - #ffffff "macro pin edge" {}}]
set column 0
foreach {group colour name patterns} $key {
    set x [expr {($column % 4) * $die_x1 / 4}]
    set y [expr {$column < 4 ? -2.8 : -6.4}]
    set mark [expr {$name eq "macro pin edge" ? "\u258c" : "\u25a0"}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 $mark
    add_label -position [list [expr {$x + 4.4}] $y] -anchor "left center" -color white -size 18 $name
    incr column
}

# title, naming the database and the run
set title "cpr [file join {*}[lrange [file split $::env(IMAGE_DB)] end-1 end]], [format %.1f $die_x1] x [format %.1f $die_y1] um"
if {[info exists ::env(IMAGE_RUN)] && $::env(IMAGE_RUN) ne ""} {
    append title ", $::env(IMAGE_RUN)"
}
add_label -position [list 0 [expr {$die_y1 + 2.2}]] -anchor "left center" -color white -size 18 $title

# clock pin
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
add_label -position [list [expr {$clock_x - 1.8}] [expr {$clock_y + 1.2}]] -anchor "right center" -color white -size 18 "clk"

set left -7.0
set bottom -8.5
set right [expr {$die_x1 + 3.0}]
set top [expr {$die_y1 + 4.0}]
set resolution [expr {($right - $left) / 1280}]
save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(IMAGE_FILE)

# macro outlines, pin edges and the clock pin
# The GUI draws no line wider than one pixel, so these are painted on the image.
proc pixel {x y} {
    upvar #0 left left top top resolution resolution
    return [format "%d,%d" [expr {round(($x - $left) / $resolution)}] [expr {round(($top - $y) / $resolution)}]]
}

set draw {}
set edge 0.5
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    lappend draw -fill none -stroke white -strokewidth 2 -draw "rectangle [pixel $x0 $y1] [pixel $x1 $y0]"

    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [$pin yMin] [$pin yMax]
    }
    set x0 [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]]
    set y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]]
    set x1 [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]
    set y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]
    if {$x1 - $x0 < $y1 - $y0} {
        set x0 [expr {$x0 - $edge}]
        set x1 [expr {$x1 + $edge}]
    } else {
        set y0 [expr {$y0 - $edge}]
        set y1 [expr {$y1 + $edge}]
    }
    lappend draw -fill white -stroke none -draw "rectangle [pixel $x0 $y1] [pixel $x1 $y0]"
}

lappend draw -fill white -stroke black -strokewidth 2 -draw "circle [pixel $clock_x $clock_y] [pixel [expr {$clock_x + 1.6}] $clock_y]"
exec convert $::env(IMAGE_FILE) {*}$draw $::env(IMAGE_FILE)

# palette for the reduced picture
# Black, white, greys, the macro fill, and each region colour at full and half
# strength. Quantizing to a few colours instead merges the small regions.
set palette {xc:#000000 xc:#ffffff xc:#a0a0a0 xc:#505050 xc:#640064}
foreach {group colour name patterns} $regions {
    scan $colour "#%2x%2x%2x" red green blue
    lappend palette xc:$colour [format "xc:#%02x%02x%02x" [expr {$red / 2}] [expr {$green / 2}] [expr {$blue / 2}]]
}
exec convert {*}$palette +append [file rootname $::env(IMAGE_FILE)]_palette.png

# estimated routing congestion
gui::clear_highlights -1
gui::clear_labels
gui::fit
set height [ord::dbu_to_microns [$die dy]]
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution [expr {$height / 600}] [file rootname $::env(IMAGE_FILE)]_congestion.png
