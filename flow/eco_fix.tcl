source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# extracted parasitics
# The SPEF was written after the final report renamed some nets, so the same renaming is applied before it is read. A later round reads the extraction that closed the round before it.
set round $::env(ECO_ROUND)
set parasitics $::env(ECO_PARASITICS)
if {$round > 1} {
    set parasitics $::env(OBJECTS_DIR)/6_eco_round[expr {$round - 1}].spef
}
source $::env(CPR_FLOW)/eco.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
}
set_propagated_clock [all_clocks]

proc cpr_worst_slack {corner side} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        if {$worst eq {} || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    return [sta::format_time $worst 2]
}

utl::info FLW 988 "round $round, before the edits: hold WNS [cpr_worst_slack fast min] ps at fast, setup WNS [cpr_worst_slack slow max] ps at slow"

# scan outputs without a buffer
# A port that placement has already buffered is driven by a buffer alone and is left as it is.
set ports {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getMaster]
        }
    }
    if {[llength $drivers] == 1 && [[sta::find_liberty_cell [[lindex $drivers 0] getName]] is_buffer]} continue
    lappend ports $bterm
}

# macro inputs under the hold margin
# The fast corner is timed with the constraint derates, against the margin that the flow's own hold repair uses.
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc cpr_hold_pins {margin} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

set pins [cpr_hold_pins $hold_margin]
utl::info FLW 983 "round $round: [llength $ports] scan outputs without a buffer, [dict size $pins] macro pins under $hold_margin ps of hold"

if {![llength $ports] && ![dict size $pins]} {
    utl::info FLW 989 "nothing to fix, so the database is passed on unchanged"
    utl::info FLW 987 "eco written to $::env(RESULTS_DIR)/6_1_fill.odb"
    exit 0
}

source $::env(CPR_FLOW)/eco_place.tcl
source $::env(CPR_FLOW)/eco_route.tcl

# one round
# Each round buffers what is left, routes the touched nets and extracts the whole block. Rerouting shifts the coupling of nets beside the touched ones by a few ps, so the margin is judged only on extracted wires, and a pin that falls back under it gets a buffer in the next round. Each round starts a session of its own from the database that the round before wrote, because a second round in one session, after the extraction, lost the wires of 64 untouched nets.
source $::env(FASTROUTE_TCL)
define_process_corner -ext_model_index 0 X
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_buffer BUFx2_ASAP7_75t_R

global_route -start_incremental
set touched {}

# scan output buffers
# The last flop of each chain also feeds functional logic, so only the port is moved onto the buffer's output net.
foreach bterm $ports {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    set source [$bterm getNet]
    set output [odb::dbNet_create $block scan_out_buffered_$bit]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    cpr_place_on_fill $buffer [$box xMin] [$box yMin]
    lappend touched $source $output
}
set port_count [llength $ports]
set ports {}

# hold buffers on macro inputs
# New nets carry no parasitics until the round's extraction, so the timer errs short and a pin may get a second buffer in a later step.
set hold_count 0
for {set step 1} {$step <= 3 && [dict size $pins]} {incr step} {
    utl::info FLW 984 "round $round, step $step: [dict size $pins] macro pins under $hold_margin ps"
    dict for {name pin} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set source [$iterm getNet]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
            -buffer_name hold_buffer -net_name hold_net
        set output [$iterm getNet]
        set buffer [[$output getFirstOutput] getInst]
        cpr_place_on_fill $buffer [$box xMax] [$box yMin]
        lappend touched $source $output
        incr hold_count
    }
    set pins [cpr_hold_pins $hold_margin]
}
utl::info FLW 985 "round $round: $port_count scan output buffers and $hold_count hold buffers inserted"
utl::info FLW 988 "round $round before routing: hold WNS [cpr_worst_slack fast min] ps at fast, setup WNS [cpr_worst_slack slow max] ps at slow (new nets unextracted)"
utl::info FLW 992 "round $round: [llength $removed_spans] fillers removed, each new cell within [ord::dbu_to_microns $farthest] um of its target"

# fill the sites left open
# Only the fillers that the new cells displaced are replaced, so every new filler must lie in a removed span.
filler_placement -prefix ECO_FILLER_${round}_ $::env(FILL_CELLS)
set refilled 0
foreach inst [$block getInsts] {
    if {![string match ECO_FILLER_${round}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set inside 0
    foreach span $removed_spans {
        lassign $span row_y x_min x_max
        if {[$box yMin] == $row_y && [$box xMin] >= $x_min && [$box xMax] <= $x_max} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        utl::error FLW 997 "filler [$inst getName] was placed outside the sites that the eco opened"
    }
    incr refilled
}
utl::info FLW 998 "round $round: $refilled fillers placed in the sites left open"
global_connect
check_placement -verbose

eco_route $touched $::env(REPORTS_DIR)/6_eco_round${round}_drc.rpt "round $round: "

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# extraction
# The extractor rewrites the wires of some 16,700 nets into its own order, which a later router reads as broken nets, so the database is written before it.
set parasitics $::env(OBJECTS_DIR)/6_eco_round$round.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
}
set pins [cpr_hold_pins $hold_margin]
utl::info FLW 994 "round $round extracted: hold WNS [cpr_worst_slack fast min] ps at fast, setup WNS [cpr_worst_slack slow max] ps at slow, [dict size $pins] macro pins under $hold_margin ps"
if {[dict size $pins] && $round >= 3} {
    utl::error FLW 991 "[dict size $pins] macro pins are still under $hold_margin ps of hold after three rounds"
}
if {[dict size $pins]} {
    utl::info FLW 982 "round $round written, [dict size $pins] macro pins are left for the next round"
} else {
    utl::info FLW 987 "eco written to $::env(RESULTS_DIR)/6_1_fill.odb"
}
