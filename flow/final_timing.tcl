# setup swap on the extracted wires of the routed database
# Global placement, the tree and global routing repeat from one commit, and so does the detailed route from identical
# inputs, but the route lands where it lands: one left a weight multiplier path 3.3 ps short at the slow corner. No cell
# moves here. Cells on paths under 8 ps of setup slack take their SLVT twins, which share footprint and pins, so no wire
# changes and the extraction still holds. Cells on paths under 2 ps of hold slack at the fast corner then take a slower
# twin where setup allows. Cells that drive a clock net and clock gates keep their masters.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(CPR_FLOW)/eco.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_timing.spef
}
set_propagated_clock [all_clocks]
source $::env(CPR_FLOW)/eco_leakage.tcl

utl::info FLW 957 "routed database: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"
set swapped [eco_speed_swap 8 3]
utl::info FLW 906 "$swapped cells on paths under 8 ps of setup slack swapped for SLVT"
set held [eco_hold_swap 2 20 3]
if {$swapped || $held} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
utl::info FLW 959 "$held cells on paths under 2 ps of hold slack swapped for a slower twin: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"
