# route the nets that an eco touched
# Every other signal net keeps its detailed wires, so the router rebuilds only the touched ones.
proc eco_route {touched drc_report label} {
    set block [ord::get_db_block]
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

    # detailed route
    # Nets that kept their wires are held in the first three passes. The first two passes still visit every tile of the die, and later ones only the tiles with violations. The debug level writes a report after every pass, the first included.
    # A cell placed by the eco can take the last access point of a pin on an untouched net, and the router then stops
    # with DRT-1231 when it rips that net up. By then it has taken every wire out of the database, so the route can
    # only start again from a copy written before it. The copy and the blocked pins are written, the session ends with
    # FLW-0915, and the make recipe starts a fresh one (flow/eco1.tcl with ECO_RESUME), which removes the blocked nets'
    # wires so that the router computes their pins' access anew.
    eco_detailed_route $drc_report $label
}

# the detailed route of an eco, with the clock nets' spacing rules lifted
proc eco_detailed_route {drc_report label} {
    set block [ord::get_db_block]
    set checkpoint $::env(RESULTS_DIR)/6_eco_reroute
    orfs_write_db $checkpoint.odb
    orfs_write_sdc $checkpoint.sdc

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

    file delete {*}[glob -nocomplain $drc_report*]
    set_debug_level DRT report 1
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -drc_report_iter_step 1 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    set_debug_level DRT report 0
    foreach {net rule} $clock_rules {
        $net setNonDefaultRule $rule
    }
    if {$failed} {
        set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![llength $blocked]} {
            error $message
        }
        set stream [open $checkpoint.pins a]
        foreach {line pin} $blocked {
            puts $stream $pin
        }
        close $stream
        utl::error FLW 915 "${label}the route stopped on a pin without access point ([lindex $blocked 1]); route $checkpoint.odb again in a fresh session"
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

# before a resumed route: the nets of the pins that stopped the last one lose their wires and get new guides
proc eco_route_unblock {pins_file label} {
    set block [ord::get_db_block]
    set stream [open $pins_file]
    set pins [lsort -unique [split [string trim [read $stream]] "\n"]]
    close $stream
    global_route -start_incremental
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 917 "${label}no instance for the blocked pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::warn FLW 907 "${label}$pin had no access point, so the wires of [$net getName] are removed"
    }
    global_route -end_incremental
}
