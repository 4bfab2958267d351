# slew and capacitance repair with margin
# The global-route estimate read 5 to 17% below the extracted slew on long, heavily loaded nets of build R2 (run r17),
# so every net is repaired to 80% of its limits after the stage's timing repair.
# The repair stops (RSZ-3006) on a net whose load is dont_touch (the scan-out port buffers), so those nets are held.
set cpr_route_repair_held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend cpr_route_repair_held $net
    }
}
utl::info FLW 908 "[llength $cpr_route_repair_held] nets into dont_touch cells held for the slew repair"

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_margin.rpt

# hold again
# The new buffers speed up their nets (hold at FF fell from 9.76 to 2.62 ps on build R2's wires).
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_hold.rpt

foreach net $cpr_route_repair_held {
    $net setDoNotTouch 0
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 909 "slew repair with 20% margin done: setup WNS [sta::format_time [sta::worst_slack_cmd max] 2] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 2] ps on global-route wires"

# the detailed router reads the guides from the database, the file is for the record
write_guides $::env(RESULTS_DIR)/route.guide
