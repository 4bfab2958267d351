foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIBS VIEWS_LIB} {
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
