foreach name {CHECK_ODB CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN ERROR: $name is not set"
        exit 2
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "SCAN ERROR: no database $::env(CHECK_ODB)"
    exit 2
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Follow a net through buffers and inverters to every scan input and port
# that it reaches, with the number of inversions on the way.
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[is_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
                    }
                }
            }
        }
    }
    return $found
}

# chains
set chained [dict create]
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        fail "scan ports of chain $chain are missing"
        lappend chains [list $chain 0 0]
        continue
    }
    set net [$input getNet]
    set length 0
    set inversions 0
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
            fail "chain $chain splits or ends after $length flops, at [$net getName] (reaches [llength $loads]: [lrange $names 0 3])"
            break
        }
        lassign [lindex $loads 0] kind load count
        incr inversions $count
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at port $load"
            } else {
                set ended 1
            }
            break
        }
        set name [$load getName]
        if {[dict exists $chained $name]} {
            fail "flop $name is on chain $chain and chain [dict get $chained $name]"
            break
        }
        dict set chained $name $chain
        incr length
        if {![regexp {^SDFH} [[$load getMaster] getName]]} {
            fail "chain $chain passes [[$load getMaster] getName] $name, which is not a rising-edge scan flop"
        }
        incr inversions
        set net [[$load findITerm QN] getNet]
    }
    if {!$ended} {
        set length 0
    } elseif {$length == 0 || $length >= 500} {
        fail "chain $chain holds $length flops, not 1 to 499"
    }
    set invert [expr {$inversions % 2}]
    puts "scan chain $chain: $length flops, [expr {$invert ? {inverting} : {not inverting}}]"
    lappend chains [list $chain $length $invert]
}

# flops on no chain
set synchronisers 0
set unchained {}
set modules [llength [$block getModules]]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $chained [$inst getName]]} continue
    set module [[$inst getModule] getName]
    if {[regexp {^(cpr_sync|cpr_rst_sync)\$} $module]} {
        incr synchronisers
    } else {
        lappend unchained [$inst getName]
    }
}
if {$modules < 2} {
    fail "the database holds no module hierarchy, so synchroniser stages cannot be told apart"
}
if {[llength $unchained]} {
    fail "[llength $unchained] flops are on no chain, such as [lrange $unchained 0 2]"
}
puts "scan flops on chains: [dict size $chained], synchroniser stages left out: $synchronisers"

# chain table and netlist for the simulation
set table [open $::env(CHECK_OUT)/chains.hex w]
foreach item $chains {
    lassign $item chain length invert
    puts $table [format %04x [expr {($invert << 15) | $length}]]
}
close $table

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

if {[llength $failures]} {
    puts "SCAN STRUCTURE FAIL: [llength $failures] findings"
    exit 1
}
puts "SCAN STRUCTURE PASS"
exit 0
