source $::env(SCRIPTS_DIR)/load.tcl

# ECO eco1 on the routed release database
# The first session makes the edit and routes it (flow/eco1_edit.tcl). If its route stops on a pin without access
# point, flow/eco_route.tcl writes a checkpoint and ends the session with FLW-0915, and the make recipe runs this script
# again with ECO_RESUME above 0, which routes the checkpoint in a fresh session.
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
    load_design 6_eco_reroute.odb 6_eco_reroute.sdc
    set block [ord::get_db_block]
    set stream [open $::env(RESULTS_DIR)/6_eco1_release_cells.txt]
    set cell_count [string trim [read $stream]]
    close $stream
    source $::env(CPR_FLOW)/eco.tcl
    source $::env(CPR_FLOW)/eco_leakage.tcl
    source $::env(CPR_FLOW)/eco_route.tcl
    source $::env(FASTROUTE_TCL)
    set_propagated_clock [all_clocks]
    utl::info FLW 916 "route resumed from $::env(RESULTS_DIR)/6_eco_reroute.odb"
    eco_route_unblock $::env(RESULTS_DIR)/6_eco_reroute.pins "resumed: "
    eco_detailed_route $::env(REPORTS_DIR)/6_eco1_drc.rpt "resumed: "
} else {
    source $::env(CPR_FLOW)/eco1_edit.tcl
}

utl::info FLW 969 "[expr {[llength [$block getInsts]] - $cell_count}] cells more than the release database"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 968 "eco1 written to $::env(RESULTS_DIR)/6_1_fill.odb"

# timing on the extracted wires
# The extractor rewrites the wires of many nets into its own order, so the database is written before it.
set parasitics $::env(OBJECTS_DIR)/6_eco1.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
}
utl::info FLW 962 "eco1 extracted: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"

source $::env(CPR_FLOW)/eco1_timing.tcl
