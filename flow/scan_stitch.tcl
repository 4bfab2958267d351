source $::env(CPR_FLOW)/setup.tcl
source $::env(CPR_FLOW)/strict.tcl
source $::env(CPR_FLOW)/macro_banks.tcl

set block [ord::get_db_block]

proc cpr_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    utl::error FLW 950 "[$inst getName] has a clock that reaches no port"
}

proc cpr_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a chain up the west half of its flops and back down the east half,
# so that it starts and ends at the south edge.
proc cpr_loop_order {flops} {
    set placed [lmap inst $flops {list $inst {*}[cpr_centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    return [lmap item [concat $west $east] {lindex $item 0}]
}

# scan flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [cpr_clock_port $inst] $inst
}

# chains
# Eight chains share the compute flops in slices from west to east, each the
# same length, and the ring flops make the ninth chain.
set flops [lmap inst [dict get $domains clk] {list $inst [lindex [cpr_centre $inst] 0]}]
set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
set chains {}
set count [llength $flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [cpr_loop_order [lrange $flops $first $last]]
}
lappend chains [cpr_loop_order [dict get $domains ring_clk]]

# stitching
set chain 0
foreach members $chains {
    set net [cpr_port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $net
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        set driver [$old getFirstOutput]
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }

    # port buffer
    # The last flop of a chain also drives functional logic, so the port gets a buffer of its own next to its pin.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    set output [odb::dbNet_create $block scan_out_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $port connect $output
    set pin [$port getBBox]
    lassign [cpr_core] x0 y0 x1 y1
    $buffer setLocation [cpr_dbu [expr {min(max([cpr_um [$pin xMin]], $x0), $x1 - 1.0)}]] [cpr_dbu [expr {$y0 + 0.27}]]
    $buffer setPlacementStatus PLACED
    utl::info FLW 951 "scan chain $chain: [llength $members] flops, buffered at its port"
    incr chain
}

# supplies of the new buffers, then no resizing of them
# global_connect passes over cells marked dont_touch, so the mark comes last.
global_connect
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set_dont_touch [get_cells scan_out_buffer_$chain]
}

cpr_check_timing "global placement"
