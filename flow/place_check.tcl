source $::env(CPR_FLOW)/setup.tcl
source $::env(CPR_FLOW)/strict.tcl
source $::env(CPR_FLOW)/vt_recover.tcl

# threshold mix
cpr_recover_vt 24.0 {150 120 100 80 60}

# legality
check_placement -verbose
cpr_check_macros
foreach net {VDD VSS} {
    check_power_grid -net $net
}
cpr_check_timing "detailed placement"

# timing
# The worst setup slack comes from the slow corner and the worst hold slack from the fast one.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -format end > $::env(REPORTS_DIR)/3_cpr_worst_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/3_cpr_worst_paths.rpt
