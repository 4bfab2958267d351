proc verdict {word message} {
    puts "SPEF $word: $message"
    exit [expr {$word eq "PASS" ? 0 : $word eq "FAIL" ? 1 : 2}]
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict ERROR "$name is not set"
    }
}
foreach file [list {*}$::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
    if {![file readable $file]} {
        verdict ERROR "$file cannot be read"
    }
}
file mkdir $::env(CHECK_OUT)

# parasitics under test
# A bad case edits the text of a copy, so the views that make built stay as they are.
set spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    set file [open $spef]
    set view [read $file]
    close $file
    set original $view
    if {[catch {source $::env(CHECK_CASE)} message]} {
        verdict ERROR "case $::env(CHECK_CASE) does not apply: $message"
    }
    if {$view eq $original} {
        verdict ERROR "case $::env(CHECK_CASE) changed nothing"
    }
    set spef $::env(CHECK_OUT)/[file tail $spef]
    set file [open $spef w]
    puts -nonewline $file $view
    close $file
    unset view original
}

# netlist
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design cpr]} {
    verdict ERROR "$::env(CHECK_NETLIST) does not link"
}

# names in the SPEF
# Every name that the reader cannot find in the netlist (a net, an instance or a pin) comes as a warning, so the warnings of the read are counted.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set log [sta::redirect_string_end]
if {$status} {
    verdict ERROR "$spef does not read: $message"
}
set unmatched [regexp -all -line -inline {^.*(Warning|Error).*$} $log]
set faults 0
if {[llength $unmatched]} {
    puts "names in $spef that the netlist does not have: [llength $unmatched]"
    foreach line [lrange $unmatched 0 9] {
        puts "  $line"
    }
    incr faults [llength $unmatched]
}

# nets without parasitics
# A driver that the SPEF leaves out passes only when its net has no load (an unused macro output, a dummy clock load).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]} {
    verdict ERROR "the annotation report has no count of unannotated drivers"
}
set loaded 0
set open 0
foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        verdict ERROR "the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        incr open
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        if {$loaded < 10} {
            puts "  [get_full_name $pin] drives [get_full_name $net] and has no parasitics"
        }
        incr loaded
    } else {
        incr open
    }
}
if {$loaded + $open != $unannotated} {
    verdict ERROR "the annotation report counts $unannotated unannotated drivers and lists [expr {$loaded + $open}]"
}
puts "drivers without parasitics: $unannotated, of which $open drive no load"
incr faults $loaded

if {$faults} {
    verdict FAIL "$spef does not match $::env(CHECK_NETLIST): unknown names [llength $unmatched], loaded nets without parasitics $loaded"
}
verdict PASS "every name in $spef is in $::env(CHECK_NETLIST), and every loaded net has parasitics"
