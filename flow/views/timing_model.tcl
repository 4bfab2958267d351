foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIBS VIEWS_LIB VIEWS_LIB_MIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_LIB)

# one corner per session
# With a second corner loaded, the fast model takes the slow clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $library
}
read_db $::env(VIEWS_ODB)

# func mode
# The SDC has no set_driving_cell, because write_timing_model adds the clock port's driver to every arc. The tree is propagated here instead of through ::clock_tree_built, so that the port delays get no reference pin that the model writer would have to remove.
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The SPEF is read after the SDC, because OpenSTA times a port load that is set after the SPEF wrongly until the SPEF is read again.
read_spef -corner $corner $::env(VIEWS_SPEF)

write_timing_model -library_name cpr_$corner -cell_name cpr $output.raw

# leakage
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
if {![string is double -strict $leakage] || $leakage <= 0} {
    error "no leakage figure for $corner"
}

# supplies, leakage and the macro caveat
set file [open $output.raw]
set text [read $file]
close $file
if {![regexp {leakage_power_unit\s*:\s*1(pW|nW|uW|mW);} $text -> unit]} {
    error "the model has no leakage unit that this script knows"
}
set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "the model has no nominal voltage"
}

set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pattern [string map [list NAME $name] {\n    pin\("NAME"\) \x7b\n[^\x7d]*\x7d\n}]
    set replacement "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $role;\n    }\n"
    if {[regsub $pattern $text $replacement text] != 1} {
        error "supply pin $name is not in the model exactly once"
    }
    append maps "  voltage_map ($name, $level);\n"
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text] != 1} {
    error "no place for the voltage maps"
}

set leakage_line [format "    cell_leakage_power : %.1f;" [expr {$leakage / $scale}]]
if {[regsub {(\n    is_macro_cell : true;\n)} $text "\\1$leakage_line\n" text] != 1} {
    error "no place for the leakage"
}

# The macros have a typical view only, and the flow times them with it at every corner.
set caveat "paths through fakeregfile_32x46 and its leakage use its typical view, so they are estimates"
if {[regsub {\n  comment\s*: "";} $text "\n  comment : \"$caveat\";" text] != 1} {
    error "no place for the comment"
}

set file [open $output w]
puts -nonewline $file $text
close $file
file delete $output.raw
puts [format "model %s written: leakage %.3f mW, supplies at %s V" $output [expr {$leakage * 1e3}] $voltage]

# early and late arrival at every output
# write_timing_model keeps only the late clock-to-output. The min view is the same model with each clock-to-output table moved by the early minus the late arrival at its port. Both arrivals are taken without derates, as the model writer takes them, and at the SDC's port load, where check-views judges the views.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || ![regexp {time_unit\s*:\s*"1ps";} $text]} {
    error "the session or the model does not count time in ps"
}
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_ports [get_name $clock] [get_full_name $source]
    }
}
set arrivals {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $path startpoint_clock]
                if {$clock eq ""} continue
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                foreach clock_port [dict get $clock_ports [get_name $clock]] {
                    dict set arrivals [list $name $clock_port $edge] $side $arrival
                }
            }
        }
    }
}

# min view
# The writer puts one statement on a line, so the tables are found line by line.
set shifted {}
set lines {}
set direction ""
set table ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type combinational
        set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$direction eq "output" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        if {$type ne "rising_edge"} {
            error "$pin has a $type arc from $related, which the min view cannot make early"
        }
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set key [list $pin $related $edge]
        if {![dict exists $arrivals $key max] || ![dict exists $arrivals $key min]} {
            error "$pin has a $edge clock-to-output arc from $related without both an early and a late path in the block"
        }
        set shift [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
        set moved {}
        foreach value [split $values ,] {
            lappend moved [format %.5f [expr {$value + $shift}]]
        }
        set line "$head[join $moved ,]$tail"
        dict set shifted $key $shift
        set table ""
    }
    lappend lines $line
}
dict for {key sides} $arrivals {
    if {![dict exists $shifted $key]} {
        error "[lindex $key 0] has a [lindex $key 2] path from [lindex $key 1] and no clock-to-output arc in the model"
    }
}

set min_view [join $lines \n]
if {[regsub {^library \(cpr_[a-z]+\)} $min_view "library (cpr_${corner}_min)" min_view] != 1} {
    error "no library name in the model"
}
set caveat "early clock-to-output for hold, to be read with read_liberty -min; $caveat"
if {[regsub {\n  comment\s*: "[^"]*";} $min_view "\n  comment : \"$caveat\";" min_view] != 1} {
    error "no comment in the model"
}
set file [open $::env(VIEWS_LIB_MIN) w]
puts -nonewline $file $min_view
close $file

set earliest {0.0 {}}
dict for {key shift} $shifted {
    if {$shift < [lindex $earliest 0]} {
        set earliest [list $shift $key]
    }
}
puts [format "min view %s written: %d clock-to-output tables moved, the most by %.2f ps at %s" \
    $::env(VIEWS_LIB_MIN) [dict size $shifted] [lindex $earliest 0] [join [lindex $earliest 1]]]
