# setup repair on the extracted wires
# The release database is routed anew by each build, and one build left it 3.3 ps short on a weight multiplier path, which
# no cell move may mend here. Cells on paths under 8 ps are swapped for their SLVT twins, which changes no wire, so the
# extraction still holds and the database is written again.
set swapped [eco_speed_swap 8 3]
if {$swapped} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
utl::info FLW 960 "$swapped cells on paths under 8 ps of setup slack swapped for SLVT: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"
