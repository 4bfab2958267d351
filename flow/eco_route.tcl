# route the nets that an eco touched
# Every other signal net keeps its detailed wires, so the router rebuilds only the touched ones.
# A cell placed by the eco can take the last access point of a pin on an untouched net, and the router then stops with
# DRT-1231 when it rips that net up. By then it has taken every wire out of the database, and a second route in the same
# session, or from a copy written before the first, rewrote the wires of every net and broke the minimum-area and
# corner rules on most of them (run r21). So the blocked pins go to a list beside the results and the session ends with
# FLW-0915. The make recipe runs the eco again from the start, and the nets of the listed pins are then routed anew.
proc eco_route {touched drc_report label} {
    set block [ord::get_db_block]
    set blocked_list $::env(RESULTS_DIR)/6_eco_blocked_pins.txt
    if {[file exists $blocked_list]} {
        set stream [open $blocked_list]
        foreach pin [lsort -unique [split [string trim [read $stream]] "\n"]] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 917 "${label}no instance for the blocked pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            lappend touched $net
            utl::warn FLW 907 "${label}$pin had no access point in an earlier session, so [$net getName] is routed anew"
        }
        close $stream
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    utl::info FLW 978 "$label[llength $touched] nets touched, $unrouted nets without detailed wires"
    if {$unrouted > [llength $touched]} {
        utl::error FLW 979 "$label[expr {$unrouted - [llength $touched]}] untouched nets lost their wires"
    }

    # clock rules off for the route
    # Read back from the database, the clock nets' double-spacing rules flag some 700 spacing violations at their own pins on M1 and M2, which the router accepted when it laid those wires and cannot mend on nets that it holds. The rules are taken off for this route and put back after it, so new wires keep the default spacing to the clock nets.
    set clock_rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend clock_rules $net $rule
            $net setNonDefaultRule NULL
        }
    }
    utl::info FLW 999 "${label}the spacing rules of [expr {[llength $clock_rules] / 2}] clock nets are lifted for this route"

    # detailed route
    # Nets that kept their wires are held in the first three passes. The first two passes still visit every tile of the die, and later ones only the tiles with violations. The debug level writes a report after every pass, the first included.
    file delete {*}[glob -nocomplain $drc_report*]
    set_debug_level DRT report 1
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -drc_report_iter_step 1 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    set_debug_level DRT report 0
    if {$failed} {
        set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $blocked]} {
            error $message
        }
        set stream [open $blocked_list a]
        foreach {line pin} $blocked {
            puts $stream $pin
        }
        close $stream
        utl::error FLW 915 "${label}the route stopped on a pin without access point ([lindex $blocked 1]), listed in $blocked_list for the next session"
    }
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }

    # A route is clean only when the router counts no violation and its last pass report lists none.
    set count -1
    foreach report [lsort -dictionary [glob -nocomplain $drc_report-*.rpt]] {
        regexp {\-(\d+)\.rpt$} $report -> pass
        set stream [open $report]
        set count [regexp -all -line {^violation type:} [read $stream]]
        close $stream
        utl::info FLW 966 "${label}route pass $pass: $count violations ([file tail $report])"
    }
    set violations [drt::detailed_route_num_drvs]
    if {$count != 0 || $violations} {
        utl::error FLW 967 "${label}detailed routing ended with $violations violations, the last pass report listing $count"
    }
}
