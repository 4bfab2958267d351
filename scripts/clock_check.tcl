proc fail {message} {
    puts "CLOCK FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# inputs
set odb [setting CHECK_ODB]
set mode [setting CHECK_MODE]
set sdc [setting CHECK_SDC]
set corner [setting CHECK_CORNER]
set libraries [setting CHECK_LIBS]
set parasitics [setting CHECK_PARASITICS]
set insertion_limit [setting CLOCK_INSERTION_MAX_PS 350]
set skew_limit [setting CLOCK_SKEW_MAX_PS 80]
set files [list $odb $sdc {*}$libraries]
if {$parasitics ne "placement"} {
    lappend files $parasitics
}
foreach file $files {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}

# design and parasitics
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $odb

# Record every clock-path slew limit that the constraints set.
set ::clock_slew_limits {}
trace add execution set_max_transition enter {apply {{command operation} {
    if {[lsearch -exact $command -clock_path] >= 0} {
        lappend ::clock_slew_limits [lrange $command 1 end]
    }
}}}
set ::held_high {}
trace add execution set_case_analysis enter {apply {{command operation} {
    if {[lindex $command 1] eq "1"} {
        lappend ::held_high {*}[lmap object [lindex $command 2] {get_full_name $object}]
    }
}}}
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail "$sdc does not read: $message"
}
set_propagated_clock [all_clocks]

# gates held open
# OpenSTA passes no clock edge through a gate whose test enable is held at 1. Where the constraints hold scan_en high, the value is moved from the port to the scan enables of the registers, so that the open gates pass the clock.
if {"scan_en" in $::held_high} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name==SE"]
}
# After the tree and before routing, the placement estimate stands in for the SPEF, with clock wires on M5 as the tree was built.
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $parasitics
}

# sinks by clock
# Every register clock pin counts, and every macro input that a clock reaches, since the timer sees a macro's write clock as no register clock.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach instance [[ord::get_db_block] getInsts] {
    if {![$instance isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$instance getName]] -filter "direction==input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
if {![dict size $sinks]} {
    fail "no clock sinks found in $odb"
}

set misses 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    if {$source eq ""} continue
    set arrivals {}
    dict for {label pin} $sinks {
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || [string match *inf $arrival]} {
            fail "$name has no arrival at $label"
        }
        lappend arrivals [list $arrival $label]
    }
    if {![llength $arrivals]} {
        fail "$name reaches no sink"
    }

    # Insertion and skew both use the late arrival, so that the derates for on-chip variation do not count as skew.
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals end] insertion latest
    lassign [lindex $arrivals 0] first earliest
    set skew [expr {$insertion - $first}]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    puts [format "%s %s %s: %d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, mean %.1f ps, skew %.1f ps" \
        $mode $corner $name [llength $arrivals] $insertion $latest $first $earliest $mean $skew]
    if {$insertion > $insertion_limit} {
        puts [format "CLOCK MISS %s %s %s insertion %.1f ps over %s ps" $mode $corner $name $insertion $insertion_limit]
        incr misses
    }
    if {$skew > $skew_limit} {
        puts [format "CLOCK MISS %s %s %s skew %.1f ps over %s ps" $mode $corner $name $skew $skew_limit]
        incr misses
    }
}

# clock-path slew
# The limit applies to every pin that the clock passes, from the port through buffers and gates to the sinks.
if {[llength $::clock_slew_limits]} {
    set limit ""
    foreach arguments $::clock_slew_limits {
        set value [lindex [lsearch -inline -not -glob $arguments -*] 0]
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    set checked 0
    set worst 0.0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        incr checked
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > $limit} {
            puts [format "CLOCK MISS %s %s slew %.1f ps at %s over %s ps" $mode $corner $slew [get_full_name $pin] $limit]
            incr misses
        }
    }
    if {!$checked} {
        fail "no clock pins found for the slew limit"
    }
    puts [format "%s %s: clock slew at most %.1f ps on %d pins, limit %s ps" $mode $corner $worst $checked $limit]
} else {
    puts "$mode $corner: the constraints set no clock-path slew limit"
}

if {$misses} {
    fail "$misses misses in $mode at $corner"
}
puts "CLOCK PASS $mode $corner"
