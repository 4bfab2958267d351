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
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: extracted, $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
read_vcd -scope power_window/bench/dut $::env(CHECK_VCD)

report_activity_annotation > $::env(CHECK_OUT)/annotation.rpt
report_power -digits 6 > $::env(CHECK_OUT)/power.rpt
report_power -digits 6
puts "POWER REPORT WRITTEN"
exit 0
