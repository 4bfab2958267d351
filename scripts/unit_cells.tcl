# Standard cells of a database by top-level unit, for the size table of the
# specification. Cells outside every unit (ports, clock tree, repair buffers,
# taps and fill) are counted apart.
if {![info exists ::env(CELLS_ODB)] || ![file exists $::env(CELLS_ODB)]} {
    puts "CELLS ERROR: CELLS_ODB does not name a database"
    exit 2
}
read_db $::env(CELLS_ODB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$inst getName]] || [string match TAP* [$inst getName]]} {
        dict incr counts "(tap and fill)"
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[regexp {^clk(buf)?_} $name]} {
        set unit "(clock tree)"
    } elseif {$unit eq $name} {
        set unit "(top level)"
    }
    regsub {\.[^/]*$} $unit {} unit
    regsub {\[\d+\]$} $unit {[*]} unit
    dict incr counts $unit
}
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "%-22s %7d" $unit $count]
    if {$unit ne "(tap and fill)"} {
        incr total $count
    }
}
puts [format "%-22s %7d" "standard cells" $total]
