source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# extracted parasitics
# The SPEF was written after the final report renamed some nets, so the same renaming is applied before it is read.
source $::env(CPR_FLOW)/eco.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set added {}
set touched {}

# scan output buffers
# The last flop of each chain also feeds functional logic, so only the port is moved onto the buffer's output net.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_out\[(\d+)\]$} $port -> bit]} continue
    set source [$bterm getNet]
    set output [odb::dbNet_create $block scan_out_buffered_$bit]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend touched $source $output
}
utl::info FLW 983 "[llength $added] scan output buffers inserted"

# hold buffers on macro inputs
# Each round buffers every macro input whose fast-corner hold slack, with the constraint derates, is under the margin. New nets carry no parasitics until the final extraction, so the timer errs short and a pin may get a second buffer.
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_R
set hold_count 0
for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set pins [get_full_name $pin] $pin
    }
    utl::info FLW 984 "hold round $round: [dict size $pins] macro pins under $hold_margin ps"
    if {![dict size $pins]} break

    dict for {name pin} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set source [$iterm getNet]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
            -buffer_name hold_buffer -net_name hold_net
        set output [$iterm getNet]
        foreach driver [$output getITerms] {
            if {[$driver isOutputSignal]} { lappend added [$driver getInst] }
        }
        lappend touched $source $output
        incr hold_count
    }
}
utl::info FLW 985 "$hold_count hold buffers inserted"
report_worst_slack -min
report_worst_slack -max

# legalize the new cells only
# Every other cell is locked while the placer runs, so that routed cells keep their place and only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 986 "[llength $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 987 "eco written to $::env(RESULTS_DIR)/6_1_fill.odb"
