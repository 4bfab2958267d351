# parasitics at each corner
# The stock report reads the SPEF once, which annotates only the first corner. It is read again for each corner, so that hold at the fast corner is timed on the extracted wires too.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing by corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        report_checks -scenes $corner -path_delay $side -group_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
}
report_tns -max >> $report
report_tns -min >> $report
report_wns -max >> $report
report_wns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 980 "corner timing written to $report"
