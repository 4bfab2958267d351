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

# clock network from the clock ports
# Buffers and inverters ahead of the first clock gate form the tree above
# the gates, the ones behind a gate the tree below it.
set clock_role [dict create]
set pending {}
foreach port {clk ring_clk} {
    lappend pending [list [[[ord::get_db_block] findBTerm $port] getNet] above]
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net role
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $clock_role [$inst getName]]} {
            continue
        }
        if {[string match ICG* $master]} {
            set next gate
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set next $role
        } else {
            continue
        }
        dict set clock_role [$inst getName] $next
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$next eq "above" ? "above" : "below"}]]
            }
        }
    }
}

# power of each cell in the last window, by unit and group
# Repair and hold buffers outside every unit are counted with the unit of
# the cell that they drive, found through further such buffers.
proc cpr_unit {name} {
    if {![regexp {^([^./]+)[./]} [string map {\\ {}} $name] -> unit]} {
        return ""
    }
    regsub {\[\d+\]$} $unit {[*]} unit
    return $unit
}

proc cpr_driven_unit {inst depth} {
    if {$depth > 8} {
        return ""
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                set unit [cpr_unit [$load getName]]
                if {$unit eq "" && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    set unit [cpr_driven_unit $load [expr {$depth + 1}]]
                }
                if {$unit ne ""} {
                    return $unit
                }
            }
        }
        if {[llength [[$output getNet] getBTerms]]} {
            return "(port buffers)"
        }
    }
    return ""
}

set scene [sta::cmd_scene]
set split [open $::env(CHECK_OUT)/cells.tsv w]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[dict exists $clock_role $name]} {
        set group [dict get {above tree_above gate gates below tree_below} [dict get $clock_role $name]]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set group physical
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        set group flops
    } else {
        set group combinational
    }
    if {$group in {tree_above tree_below}} {
        set unit "(clock tree)"
    } elseif {$group eq "physical"} {
        set unit "(taps and fill)"
    } else {
        set unit [cpr_unit $name]
        if {$unit eq "" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            set unit [cpr_driven_unit $inst 0]
        }
        if {$unit eq ""} {
            set unit "(top level)"
        }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $split [join [list $unit $group $internal $switching $leakage] \t]
}
close $split
puts "POWER REPORT WRITTEN"
exit 0
