foreach name {CHECK_ODB CHECK_STEP CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "POWER ERROR: $name is not set"
        exit 2
    }
}

# netlist for simulation
if {$::env(CHECK_STEP) eq "netlist"} {
    read_db $::env(CHECK_ODB)
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
        write_db $::env(CHECK_OUT)/case.odb
    }
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(CHECK_OUT)/netlist.v
    puts "POWER NETLIST WRITTEN"
    exit 0
}

# power of one window at the typical corner
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach file [glob $libraries/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*] {
        read_liberty $file
    }
}
read_liberty $libraries/fakeregfile_32x46.lib
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: extracted, $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# The tree builder escapes the slashes in the names of the buffers that it
# hangs below the clock gates, and the trace names them with plain slashes.
# They are renamed after the parasitics are read, which match the escaped
# names, so that their pins take their activity from the trace.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub -all {\\/} [$inst getName] / plain]} {
        $inst rename $plain
    }
}

# the database holds the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set index 0
foreach trace $::env(CHECK_VCD) {
    read_vcd -scope power_window/bench/dut $trace
    report_activity_annotation -report_unannotated > $::env(CHECK_OUT)/annotation_$index.rpt
    report_power -digits 6 > $::env(CHECK_OUT)/power_$index.rpt
    incr index
}
puts "POWER REPORT WRITTEN"
exit 0
