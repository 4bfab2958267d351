# setup repair on the extracted wires
# The release's final stage leaves every path with 8 ps of setup slack, but the ECO's gates, rerouted nets and leakage
# swaps can take some of it, and no cell may move here. Cells on paths under 8 ps are swapped for their SLVT twins, as in
# the release's final stage, which changes no wire, so the extraction still holds and the database is written again.
# Cells on paths under 2 ps of hold slack at the fast corner then take a slower twin where setup allows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(CPR_FLOW)/eco.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco1.spef
}
set_propagated_clock [all_clocks]
source $::env(CPR_FLOW)/eco_leakage.tcl

set swapped [eco_speed_swap 8 3]
set held [eco_hold_swap 2 20 3]
if {$swapped || $held} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
utl::info FLW 960 "$swapped cells on paths under 8 ps of setup slack swapped for SLVT, $held cells on paths under 2 ps of hold slack for a slower twin: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"
