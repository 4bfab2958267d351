proc verdict {word message} {
    puts "LIBERTY $word: $message"
    exit [expr {$word eq "PASS" ? 0 : $word eq "FAIL" ? 1 : 2}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict ERROR "$name is not set"
    }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} {
        verdict ERROR "$file cannot be read"
    }
    return $file
}

set step [setting CHECK_STEP]
set sdc [readable [setting CHECK_SDC]]
set table [setting CHECK_TABLE]
set work [setting CHECK_OUT]
file mkdir $work

# comparison constraints
# Both sessions read the views SDC without its asynchronous bounds (set_max_delay -ignore_clock_latency), because a model arc always contains the clock latency. The resets are then timed as plain inputs of their clocks. Derates are removed, as write_timing_model removes them.
proc read_constraints {sdc work} {
    set file [open $sdc]
    set kept {}
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
            lappend kept $line
        }
    }
    close $file
    set file [open $work/compare.sdc w]
    puts $file [join $kept \n]
    close $file
    if {[catch {source $work/compare.sdc} message]} {
        verdict ERROR "$sdc does not read: $message"
    }
    unset_timing_derate
}

# slack at every port
# For each port, transition and side, the worst slack of the paths through the port, one for each clock: the capture clock of an input and the launch clock of an output.
proc port_figures {} {
    if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
        verdict ERROR "the session's time unit is not 1 ps"
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] [get_name $clock]
        }
    }
    set ports {}
    set held {}
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        dict set ports $name $direction
        if {[dict exists $sources $name]} continue
        set value [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]
        if {$value in {0 1}} {
            dict set held $name $value
            continue
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                set worst {}
                set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
                foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
                    if {$clock eq ""} continue
                    set clock [get_name $clock]
                    set slack [get_property $path slack]
                    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                        dict set worst $clock $slack
                    }
                }
                dict for {clock slack} $worst {
                    dict set figures [list $name $side $edge $clock] $slack
                }
            }
        }
    }
    return [list $ports $sources $held $figures]
}

# flat block
if {$step eq "block"} {
    set corner [setting CHECK_CORNER]
    define_corners $corner
    foreach library [setting CHECK_LIBS] {
        read_liberty -corner $corner [readable $library]
    }
    read_db [readable [setting CHECK_ODB]]
    read_constraints $sdc $work
    set_propagated_clock [all_clocks]
    # OpenSTA times a port load that is set after the SPEF wrongly until the SPEF is read again.
    read_spef -corner $corner [readable [setting CHECK_SPEF]]

    lassign [port_figures] ports sources held figures
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    set file [open $table w]
    puts $file "corner $corner"
    puts $file "leakage $leakage"
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            puts $file "supply [$bterm getName]"
            set ports [dict remove $ports [$bterm getName]]
        }
    }
    dict for {name direction} $ports {
        puts $file [list port $name $direction]
    }
    dict for {name clock} $sources {
        puts $file [list clock $name $clock]
    }
    dict for {name value} $held {
        puts $file [list held $name $value]
    }
    dict for {key slack} $figures {
        puts $file [list figure {*}$key $slack]
    }
    close $file
    puts "LIBERTY TABLE: [dict size $ports] ports and [dict size $figures] port figures of the flat block at $corner in $table"
    exit 0
}
if {$step ne "model"} {
    verdict ERROR "CHECK_STEP is $step, not block or model"
}

# model under test
# A bad case edits the text of a copy, so the views that make built stay as they are.
set liberty [readable [setting CHECK_LIBERTY]]
set file [open $liberty]
set view [read $file]
close $file
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set original $view
    if {[catch {source $::env(CHECK_CASE)} message]} {
        verdict ERROR "case $::env(CHECK_CASE) does not apply: $message"
    }
    if {$view eq $original} {
        verdict ERROR "case $::env(CHECK_CASE) changed nothing"
    }
    set liberty $work/[file tail $liberty]
    set file [open $liberty w]
    puts -nonewline $file $view
    close $file
}

# flat figures
set expected {}
set expected_ports {}
set expected_sources {}
set expected_held {}
set supplies {}
set file [open [readable $table]]
foreach line [split [string trim [read $file]] \n] {
    switch -- [lindex $line 0] {
        corner { set corner [lindex $line 1] }
        leakage { set flat_leakage [lindex $line 1] }
        supply { lappend supplies [lindex $line 1] }
        port { dict set expected_ports [lindex $line 1] [lindex $line 2] }
        clock { dict set expected_sources [lindex $line 1] [lindex $line 2] }
        held { dict set expected_held [lindex $line 1] [lindex $line 2] }
        figure { dict set expected [lrange $line 1 4] [lindex $line 5] }
        default { verdict ERROR "$table has a line that this script does not know: $line" }
    }
}
close $file
if {![info exists corner] || ![info exists flat_leakage] || ![dict size $expected_ports] || ![dict size $expected]} {
    verdict ERROR "$table is incomplete"
}

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "  $message"
}

# library text
if {![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $view -> cell_name]} {
    verdict ERROR "$liberty has no cell"
}
if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?;} $view -> unit]} {
    verdict ERROR "$liberty has no leakage unit"
}
if {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+);} $view -> model_leakage]} {
    set model_leakage [expr {$model_leakage * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]}]
    if {abs($model_leakage - $flat_leakage) > 0.01 * $flat_leakage} {
        fault [format "leakage is %.4g W, the flat block's %.4g W" $model_leakage $flat_leakage]
    }
    puts [format "leakage: %.4g W, flat %.4g W" $model_leakage $flat_leakage]
} else {
    fault "the cell has no leakage"
}
foreach supply $supplies {
    if {![regexp "pg_pin\\(\"?$supply\"?\\)" $view]} {
        fault "supply $supply is no pg_pin"
    }
}

# model in a top of its own
if {[catch {read_liberty $liberty} message]} {
    verdict ERROR "$liberty does not read: $message"
}
set cell [sta::find_liberty_cell $cell_name]
if {$cell eq "NULL" || $cell eq ""} {
    verdict ERROR "$liberty has no cell $cell_name that OpenSTA reads"
}
set buses {}
set scalars {}
foreach pin [get_lib_pins */$cell_name/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
        dict lappend buses $bus $index
    } else {
        dict set scalars $name [get_property $pin direction]
    }
}
set declarations {}
set connections {}
dict for {name direction} $scalars {
    if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        lappend declarations "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
}
set file [open $work/model_top.v w]
puts $file "module views_top ([join [dict keys $scalars] {, }]);"
puts $file [join $declarations \n]
puts $file "  $cell_name block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/model_top.v
if {![link_design views_top]} {
    verdict ERROR "the model does not link in $work/model_top.v"
}
read_constraints $sdc $work
set_propagated_clock [all_clocks]
lassign [port_figures] ports sources held figures
set file [open $work/model.table w]
dict for {key slack} $figures {
    puts $file [list figure {*}$key $slack]
}
close $file

# ports and clock pins
dict for {name direction} $expected_ports {
    if {![dict exists $ports $name]} {
        fault "port $name is missing"
    } elseif {[dict get $ports $name] ne $direction} {
        fault "port $name is [dict get $ports $name], the block's is $direction"
    }
}
dict for {name direction} $ports {
    if {![dict exists $expected_ports $name]} {
        fault "pin $name is not a port of the block"
    }
}
dict for {name clock} $expected_sources {
    if {![dict exists $sources $name]} {
        fault "clock $clock does not reach pin $name"
        continue
    }
    set capacitance [get_property [get_lib_pins */$cell_name/$name] capacitance]
    if {![string is double -strict $capacitance] || $capacitance <= 0} {
        fault "clock pin $name has no capacitance"
    }
    puts "clock pin $name: $capacitance fF"
}

# timed ports
# Every input that func mode does not hold by case analysis has a setup check, and every output a late clock-to-output, in the flat block.
set late {}
foreach key [dict keys $expected] {
    if {[lindex $key 1] eq "max"} {
        dict set late [lindex $key 0] 1
    }
}
dict for {name direction} $expected_ports {
    if {[dict exists $expected_sources $name]} continue
    if {[dict exists $expected_held $name]} {
        if {![dict exists $held $name] || [dict get $held $name] ne [dict get $expected_held $name]} {
            fault "port $name is held at [dict get $expected_held $name] in the flat block and not in the model"
        }
        continue
    }
    if {![dict exists $late $name]} {
        fault "port $name is not timed in the flat block, so the model cannot be judged there"
    }
}
puts "held by case analysis: [join [dict keys $expected_held] {, }]"

# arcs against the flat block
# Input setup and hold are scalar checks taken from the same paths, so they agree to rounding. Clock-to-output is a table over the load, which the model interpolates, and a load on one port that slows another (an unbuffered scan output on a data register) is seen only in the flat block.
# The model holds one clock-to-output, the late one, which the timer uses for hold too. The early arrival at the outputs is printed and left unjudged.
set tolerance_ps 5.0
set worst {0.0 {}}
set early {0.0 {}}
set compared 0
dict for {key slack} $expected {
    lassign $key name side edge clock
    set kind [expr {[dict get $expected_ports $name] eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "late clock-to-output" : "early clock-to-output")}]
    if {![dict exists $figures $key]} {
        fault "$name: no $edge $kind arc to $clock"
        continue
    }
    set difference [expr {[dict get $figures $key] - $slack}]
    if {$kind eq "early clock-to-output"} {
        if {abs($difference) > abs([lindex $early 0])} {
            set early [list $difference $key]
        }
        continue
    }
    if {abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $key]
    }
    if {abs($difference) > $tolerance_ps} {
        fault [format "%s: %s %s to %s, slack %.1f ps in the model, %.1f ps flat" $name $edge $kind $clock [dict get $figures $key] $slack]
    }
    incr compared
}
dict for {key slack} $figures {
    if {![dict exists $expected $key]} {
        fault [format "%s: the model has a %s %s arc to %s that the flat block has not" [lindex $key 0] [lindex $key 2] [lindex $key 1] [lindex $key 3]]
    }
}
puts [format "setup, hold and late clock-to-output: %d compared, largest difference %.2f ps at %s, tolerance %.1f ps" $compared [lindex $worst 0] [join [lindex $worst 1]] $tolerance_ps]
puts [format "early clock-to-output, not judged: largest difference %.2f ps at %s" [lindex $early 0] [join [lindex $early 1]]]

if {[llength $faults]} {
    verdict FAIL "$liberty disagrees with the flat block at $corner, differences: [llength $faults]"
}
verdict PASS "$liberty matches the flat block at $corner: [dict size $ports] ports, $compared arcs within $tolerance_ps ps, leakage and supplies"
