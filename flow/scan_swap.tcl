source $::env(CPR_FLOW)/setup.tcl

set block [ord::get_db_block]
set synchronisers [cpr_paths_of [cpr_module_paths] {cpr_sync cpr_rst_sync}]
if {![llength $synchronisers]} {
    utl::error FLW 901 "no instance of cpr_sync or cpr_rst_sync found in the netlist"
}
set scan_enable [cpr_port_net scan_en]

# scan flops
# The kit's scan flop has two more pins than its plain flop, which swapMaster refuses, so each flop is rebuilt under its own name.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} continue
    if {[cpr_under $inst $synchronisers]} {
        incr skipped
        continue
    }
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        utl::error FLW 902 "[$inst getName] is a $master, which has no scan replacement"
    }
    set scan [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 903 "scan flops: $swapped swapped, $skipped synchroniser stages kept"

write_verilog $::env(RESULTS_DIR)/1_synth.v
