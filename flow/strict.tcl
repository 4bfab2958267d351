# unmatched names
# OpenSTA only warns when a name in the constraints matches nothing, which would leave the flow timing a different design, so such a warning stops the run.
if {[info commands ::sta::cpr_warn] eq ""} {
    rename ::sta::sta_warn ::sta::cpr_warn
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            utl::error STA $id $message
        }
        ::sta::cpr_warn $id $message
    }
}

proc cpr_check_timing {stage} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        utl::error FLW 930 "timing setup is not clean at $stage"
    }
    utl::info FLW 931 "timing setup clean at $stage"
}
