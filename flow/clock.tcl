source $::env(CPR_FLOW)/clock_balance.tcl
detailed_placement

# constraints on the built tree
# The port delays count from the mean clock arrival at the registers, which exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(CPR_SDC)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
source $::env(CPR_FLOW)/macro_hold.tcl
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
