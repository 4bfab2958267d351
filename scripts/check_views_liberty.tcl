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

# views under test
# A bad case edits the text of a copy, so the views that make built stay as they are. It edits view (the late view) or min_view.
set liberty [readable [setting CHECK_LIBERTY]]
set min_liberty [readable [setting CHECK_LIBERTY_MIN]]
set file [open $liberty]
set view [read $file]
close $file
set file [open $min_liberty]
set min_view [read $file]
close $file
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set original [list $view $min_view]
    if {[catch {source $::env(CHECK_CASE)} message]} {
        verdict ERROR "case $::env(CHECK_CASE) does not apply: $message"
    }
    if {[list $view $min_view] eq $original} {
        verdict ERROR "case $::env(CHECK_CASE) changed nothing"
    }
    set liberty $work/[file tail $liberty]
    set min_liberty $work/[file tail $min_liberty]
    foreach {name text} [list $liberty $view $min_liberty $min_view] {
        set file [open $name w]
        puts -nonewline $file $text
        close $file
    }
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
set names {}
foreach {role path text} [list late $liberty $view min $min_liberty $min_view] {
    if {![regexp {^\s*library\s*\(\s*"?(\w+)"?\s*\)} $text -> library_name]} {
        verdict ERROR "$path has no library name"
    }
    if {![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name]} {
        verdict ERROR "$path has no cell"
    }
    if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?;} $text -> unit]} {
        verdict ERROR "$path has no leakage unit"
    }
    dict set names $role [list $library_name $cell_name]
    if {[regexp {cell_leakage_power\s*:\s*([-0-9.eE+]+);} $text -> model_leakage]} {
        set model_leakage [expr {$model_leakage * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]}]
        if {abs($model_leakage - $flat_leakage) > 0.01 * $flat_leakage} {
            fault [format "the %s view's leakage is %.4g W, the flat block's %.4g W" $role $model_leakage $flat_leakage]
        }
        puts [format "%s view leakage: %.4g W, flat %.4g W" $role $model_leakage $flat_leakage]
    } else {
        fault "the $role view's cell has no leakage"
    }
    foreach supply $supplies {
        if {![regexp "pg_pin\\(\"?$supply\"?\\)" $text]} {
            fault "supply $supply is no pg_pin of the $role view"
        }
    }
}
lassign [dict get $names late] library_name cell_name
lassign [dict get $names min] min_library_name min_cell_name
if {$min_cell_name ne $cell_name} {
    fault "the min view's cell is $min_cell_name, the late view's $cell_name"
}
if {$min_library_name eq $library_name} {
    verdict ERROR "both views are library $library_name, so they cannot be read together"
}

# both views as a top reads them
if {[catch {read_liberty -max $liberty} message]} {
    verdict ERROR "$liberty does not read: $message"
}
if {[catch {read_liberty -min $min_liberty} message]} {
    verdict ERROR "$min_liberty does not read: $message"
}
foreach name [list $library_name $min_library_name] {
    set library [sta::find_liberty $name]
    if {$library eq "NULL" || $library eq ""} {
        verdict ERROR "OpenSTA has no library $name"
    }
    set cell [$library find_liberty_cell $cell_name]
    if {$cell eq "NULL" || $cell eq ""} {
        verdict ERROR "library $name has no cell $cell_name that OpenSTA reads"
    }
    dict set cells $name $cell
}

# arcs of the two views
# OpenSTA times an arc that the min view lacks with the late view's arc and only warns, so the two views must carry the same arcs.
foreach name [list $library_name $min_library_name] {
    set arcs {}
    foreach arc_set [[dict get $cells $name] timing_arc_sets] {
        set from [$arc_set from]
        set from [expr {$from eq "NULL" ? "" : [$from name]}]
        set edges {}
        foreach arc [$arc_set timing_arcs] {
            lappend edges "[$arc from_edge_name] [$arc to_edge_name]"
        }
        dict set arcs [list $from [[$arc_set to] name] [$arc_set role]] [lsort $edges]
    }
    dict set view_arcs $name $arcs
}
set late_arcs [dict get $view_arcs $library_name]
set min_arcs [dict get $view_arcs $min_library_name]
dict for {key edges} $late_arcs {
    lassign $key from to role
    set kind [expr {$role eq "Reg Clk to Q" ? "early clock-to-output" : $role}]
    if {![dict exists $min_arcs $key]} {
        fault "$to: no $kind arc from $from in the min view"
    } elseif {[dict get $min_arcs $key] ne $edges} {
        fault "$to: the $kind arc from $from has edges [join [dict get $min_arcs $key] {, }] in the min view and [join $edges {, }] in the late view"
    }
}
dict for {key edges} $min_arcs {
    if {![dict exists $late_arcs $key]} {
        lassign $key from to role
        fault "$to: the min view has a $role arc from $from that the late view has not"
    }
}
puts "arc sets: [dict size $late_arcs] in the late view, [dict size $min_arcs] in the min view"

# rest of the min view
# Outside its name, its comment and the clock-to-output tables, the min view must equal the late view line for line. The setup and hold checks judged below come from one view each, and a top that reads one view alone takes both from it.
set late_lines [split $view \n]
set min_lines [split $min_view \n]
if {[llength $late_lines] != [llength $min_lines]} {
    fault "the min view has [llength $min_lines] lines and the late view [llength $late_lines]"
} else {
    set differing {}
    for {set index 0} {$index < [llength $late_lines]} {incr index} {
        set late_line [lindex $late_lines $index]
        set min_line [lindex $min_lines $index]
        if {$late_line eq $min_line || [regexp {^\s*(library|comment)\s*[(:]} $late_line]} continue
        set group [lindex $late_lines [expr {$index - 2}]]
        if {[regexp {^\s*values\(} $late_line] && [regexp {^\s*cell_(rise|fall)\(} $group] && $group eq [lindex $min_lines [expr {$index - 2}]]} continue
        lappend differing [expr {$index + 1}]
    }
    if {[llength $differing]} {
        fault "the min view differs from the late view outside the clock-to-output tables, first on line [lindex $differing 0] ([llength $differing] lines in all)"
    }
}

# model in a top of its own
set buses {}
set scalars {}
foreach pin [get_lib_pins $library_name/$cell_name/*] {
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
    set capacitance [get_property [get_lib_pins $library_name/$cell_name/$name] capacitance]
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
# Setup and late clock-to-output come from the late view, hold and early clock-to-output from the min view.
set tolerance_ps 5.0
set kinds {setup hold "late clock-to-output" "early clock-to-output"}
foreach kind $kinds {
    dict set worst $kind {0.0 {}}
    dict set compared $kind 0
}
dict for {key slack} $expected {
    lassign $key name side edge clock
    set kind [expr {[dict get $expected_ports $name] eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "late clock-to-output" : "early clock-to-output")}]
    if {![dict exists $figures $key]} {
        fault "$name: no $edge $kind arc to $clock"
        continue
    }
    set difference [expr {[dict get $figures $key] - $slack}]
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $key]
    }
    if {abs($difference) > $tolerance_ps} {
        fault [format "%s: %s %s to %s, slack %.1f ps in the model, %.1f ps flat" $name $edge $kind $clock [dict get $figures $key] $slack]
    }
    dict incr compared $kind
}
dict for {key slack} $figures {
    if {![dict exists $expected $key]} {
        fault [format "%s: the model has a %s %s arc to %s that the flat block has not" [lindex $key 0] [lindex $key 2] [lindex $key 1] [lindex $key 3]]
    }
}
set total 0
foreach kind $kinds {
    lassign [dict get $worst $kind] difference key
    puts [format "%s: %d compared, largest difference %.2f ps at %s, tolerance %.1f ps" $kind [dict get $compared $kind] $difference [join $key] $tolerance_ps]
    if {[dict get $compared $kind] == 0} {
        fault "no $kind was compared"
    }
    incr total [dict get $compared $kind]
}

if {[llength $faults]} {
    verdict FAIL "$liberty and $min_liberty disagree with the flat block at $corner, differences: [llength $faults]"
}
verdict PASS "$liberty and $min_liberty match the flat block at $corner: [dict size $ports] ports, $total arcs within $tolerance_ps ps, the same arc sets in both, leakage and supplies"
