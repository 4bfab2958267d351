source $::env(CPR_FLOW)/setup.tcl
source $::env(CPR_FLOW)/clock_util.tcl

# clock wire parasitics
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and above. M5 (19 ohm/um) gives the delays that the router will see.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers. Their pins are taken off clk here and hung on the register tree by clock_balance.tcl.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
utl::info FLW 970 "[llength $macro_pins] macro clock pins taken off clk"

# trunk from the clk pin to the core centre
# The port's driver is weak and the pin sits at the southwest corner, so the first buffer goes on the pin. It drives the 140 um to the centre, where the second buffer is the root of the tree.
lassign [cpr_core] x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
set pin [[$block findBTerm clk] getBBox]
set pin_x [expr {max($x0, [cpr_um [$pin xMin]])}]
set pin_y [expr {max($y0, [cpr_um [$pin yMin]])}]

set net $clock_net
set index 0
foreach {x y} [list $pin_x $pin_y $centre_x $centre_y] {
    set net [cpr_clock_buffer $net [cpr_loads $net] BUFx16f_ASAP7_75t_L $x $y clk_trunk_$index]
    incr index
}
set root $net

# sixteen taps
# The clock gates are split in halves by position, alternately east-west and north-south, into four quadrants of four taps each. Equal counts give every tap the same load.
set gates {}
foreach iterm [cpr_loads $root] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
    }
}
set taps 0
foreach quadrant [cpr_split $gates 2] {
    lassign [cpr_centre $quadrant] x y
    set branch [cpr_clock_buffer $root $quadrant BUFx16f_ASAP7_75t_L $x $y clk_quadrant_[expr {$taps / 4}]]
    foreach group [cpr_split $quadrant 2] {
        lassign [cpr_centre $group] x y
        cpr_clock_buffer $branch $group BUFx12f_ASAP7_75t_L $x $y clk_tap_$taps
        incr taps
    }
}
utl::info FLW 971 "clk trunk of $index buffers, [llength $gates] clock gates on $taps taps"

# nets for the tree builder
# Only ring_clk and the gated nets are left to the builder, which reads CTS_ARGS after this hook. Clusters of at most 20 um keep the leaf wires short.
set clock_nets {ring_clk}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend clock_nets [$gated getName]
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
