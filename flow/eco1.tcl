source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

source $::env(CPR_FLOW)/eco.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)
}
set_propagated_clock [all_clocks]

source $::env(CPR_FLOW)/eco_leakage.tcl
utl::info FLW 970 "release database: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"

# leakage recovery
# The new gates draw about 0.05 mW at full load, which the recovered SLVT leakage more than pays for.
utl::info FLW 961 "[eco_leakage_swap 100] SLVT cells with 100 ps of setup slack or more swapped for their LVT twins"

# causal loop thresholds
# At WINDOW 3 the loop draws 114% of its full-load power, so its cells with slack take RVT.
utl::info FLW 905 "[eco_loop_rvt_swap {u_runsum/* u_cordic_causal/* u_sincos_causal/*} 30 10] logic cells of the causal loop swapped for their RVT twins"

source $::env(CPR_FLOW)/eco_place.tcl
source $::env(CPR_FLOW)/eco_route.tcl
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# netlist helpers
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "no instance $name in the release database"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 972 "[$inst getName]/$pin is not connected"
    }
    lappend ::touched $net
    return $net
}

proc eco_centre {nets} {
    set x 0
    set y 0
    foreach net $nets {
        set box [[$net getFirstOutput] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [$box yMin]
    }
    return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# A new gate is placed at the centre of the pins that it reads, or beside the pin that it drives.
proc eco_gate {master name inputs {near {}}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_y]
    set pins [lmap mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        $mterm getName
    }]
    if {[llength $pins] != [llength $inputs]} {
        utl::error FLW 973 "$master has [llength $pins] inputs, not [llength $inputs]"
    }
    foreach pin [lsort $pins] net $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    if {$near eq {}} {
        set near [eco_centre $inputs]
    }
    cpr_place_on_fill $inst {*}$near
    lappend ::touched {*}$inputs $output
    lappend ::added $inst
    return $output
}

# nets split by location into groups of five at most
# Each cut halves the set along its wider side, so that a gate reads flip-flops that lie together.
proc eco_groups {nets} {
    if {[llength $nets] <= 5} {
        return [list $nets]
    }
    set points {}
    foreach net $nets {
        lappend points [list $net {*}[eco_centre [list $net]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set index 1
    }
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set groups [expr {([llength $nets] + 4) / 5}]
    set first [expr {min([llength $nets] - 1, 5 * (($groups + 1) / 2))}]
    return [concat [eco_groups [lrange $sorted 0 [expr {$first - 1}]]] [eco_groups [lrange $sorted $first end]]]
}

# AND of many nets
proc eco_and_tree {nets name} {
    set level 0
    while {[llength $nets] > 1} {
        set outputs {}
        foreach group [eco_groups $nets] {
            if {[llength $group] == 1} {
                lappend outputs [lindex $group 0]
                continue
            }
            set master [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1} [llength $group]]_ASAP7_75t_R
            lappend outputs [eco_gate $master ${name}_${level}_[llength $outputs] $group]
        }
        set nets $outputs
        incr level
    }
    return [lindex $nets 0]
}

# a copy of a net for a distant reader
# The copies are the root and the nets that buffers and inverters drive from it. The nearest copy with some slack to spare is taken, and a new buffer or inverter beside its driver gives the wanted polarity, so that the long wire loads neither the copy nor its timing paths.
proc eco_copy {root flip location name} {
    lassign $location x y
    set candidates {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
        set box [$driver getBBox]
        lappend candidates [list $net $polarity $slack [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match eco1_* [[$iterm getInst] getName]]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $polarity]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$polarity}]]
            }
        }
    }
    set quiet [lsort -real -index 3 [lmap candidate $candidates {
        if {[lindex $candidate 2] < $::eco_quiet_slack} continue
        set candidate
    }]]
    if {![llength $quiet]} {
        set quiet [lsort -real -decreasing -index 2 $candidates]
    }
    lassign [lindex $quiet 0] net polarity slack
    utl::info FLW 963 "$name taps [$net getName] ([format %.1f $slack] ps of slack)"
    set master [expr {$polarity == $flip ? "BUFx2_ASAP7_75t_R" : "INVx1_ASAP7_75t_R"}]
    return [eco_gate $master $name [list $net] [eco_centre [list $net]]]
}

# slack that a tapped net must keep, in ps
set eco_quiet_slack 50

proc eco_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin]]
}

set touched {}
set added {}

# causal CORDIC: a pass starts only with A set
# The flops give QN only, so in_changed & in_keep is the NOR of the two inverted outputs.
set changed_n [eco_pin_net [eco_inst {u_runsum/changed$_DFF_P_}] QN]
set keep_n [eco_pin_net [eco_inst {u_runsum/any_valid$_SDFF_PP0_}] QN]
set fold_gate [[eco_inst u_cordic_causal/u_cg_fold/u_icg] findITerm ENA]
set start [eco_gate NOR2x1_ASAP7_75t_R eco1_cordic_pass_start [list $changed_n $keep_n] [eco_pin_location $fold_gate]]
lappend touched [$fold_gate getNet]
$fold_gate disconnect
$fold_gate connect $start

# The next value of stage_changed[1] is the AND of in_changed and the inverted reset, so its in_changed input moves to the new pass start.
set flag_d [[eco_inst {u_cordic_causal/stage_changed\[1\]$_SDFF_PP0_}] findITerm D]
set flag_gate [[[$flag_d getNet] getFirstOutput] getInst]
set flag_input [$flag_gate findITerm B]
if {[[$flag_gate getMaster] getName] ne "AND2x2_ASAP7_75t_R" || [[$flag_input getNet] getName] ne "sum_changed"} {
    utl::error FLW 974 "stage_changed\[1\] is not loaded by an AND of sum_changed"
}
lappend touched [$flag_input getNet] [$flag_d getNet]
$flag_input disconnect
$flag_input connect $start

# The flag bank's enable is an OR tree over the changed flags, the reset and in_changed, whose in_changed input also moves.
set flag_enable [[[eco_inst u_cordic_causal/u_cg_flag/u_icg] findITerm ENA] getNet]
set gates [list [[$flag_enable getFirstOutput] getInst]]
set moved 0
foreach iterm [[lindex $gates 0] getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {![$iterm isOutputSignal] && $driver ne "NULL" && [string match OR* [[[$driver getInst] getMaster] getName]]} {
        lappend gates [$driver getInst]
    }
}
foreach gate $gates {
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
        if {[[$iterm getNet] getName] eq "sum_changed"} {
            $iterm disconnect
            $iterm connect $start
            incr moved
        }
    }
}
if {$moved != 1} {
    utl::error FLW 965 "sum_changed reaches the flag gate's enable through $moved pins, not one"
}
lappend touched [$block findNet sum_changed]

# odd smoothing taps
# pair_zero and product_zero are ANDs of the banks' inverted outputs. The pair loads in reset, or with the centre valid and either an entry of it valid or a value to clear, the product in reset or with valid[1] and a non-zero pair or product.
proc eco_bank_outputs {prefix} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend nets [eco_pin_net $inst QN]
        }
    }
    return $nets
}

foreach k {1 3 5 7 9} {
    set tap "u_wiener/gen_tap\\\[$k\\\]"
    set pair_nets [eco_bank_outputs "$tap.pair_"]
    set product_nets [eco_bank_outputs "$tap.tap_product_"]
    if {[llength $pair_nets] != 32 || [llength $product_nets] != 48} {
        utl::error FLW 975 "tap $k has [llength $pair_nets] pair and [llength $product_nets] product flip-flops, not 32 and 48"
    }
    set pair_zero [eco_and_tree $pair_nets eco1_tap${k}_pair_zero]
    set product_zero [eco_and_tree $product_nets eco1_tap${k}_product_zero]

    set pair_gate [[eco_inst "$tap.u_cg_pair/u_icg"] findITerm ENA]
    set newer [[[eco_inst "u_history/hist_valid\\\[[expr {10 - $k}]\\\]\$_SDFF_PP0_"] findITerm QN] getNet]
    set older [[[eco_inst "u_history/hist_valid\\\[[expr {10 + $k}]\\\]\$_SDFF_PP0_"] findITerm QN] getNet]
    set newer_n [eco_copy $newer 0 [eco_pin_location $pair_gate] eco1_tap${k}_newer_valid_n]
    set older_n [eco_copy $older 0 [eco_pin_location $pair_gate] eco1_tap${k}_older_valid_n]

    set centre_valid [eco_pin_net [$pair_gate getInst] ENA]
    set pair_needed [eco_gate NAND3x1_ASAP7_75t_R eco1_tap${k}_pair_needed [list $newer_n $older_n $pair_zero] [eco_pin_location $pair_gate]]
    set reset [eco_copy [$block findNet rst] 0 [eco_pin_location $pair_gate] eco1_tap${k}_pair_reset]
    set pair_enable [eco_gate AO21x1_ASAP7_75t_R eco1_tap${k}_pair_enable [list $centre_valid $pair_needed $reset] [eco_pin_location $pair_gate]]
    $pair_gate disconnect
    $pair_gate connect $pair_enable

    set product_gate [[eco_inst "$tap.u_cg_product/u_icg"] findITerm ENA]
    set product_valid [eco_pin_net [$product_gate getInst] ENA]
    set product_needed [eco_gate NAND2x1_ASAP7_75t_R eco1_tap${k}_product_needed [list $pair_zero $product_zero] [eco_pin_location $product_gate]]
    set reset [eco_copy [$block findNet rst] 0 [eco_pin_location $product_gate] eco1_tap${k}_product_reset]
    set product_enable [eco_gate AO21x1_ASAP7_75t_R eco1_tap${k}_product_enable [list $product_valid $product_needed $reset] [eco_pin_location $product_gate]]
    $product_gate disconnect
    $product_gate connect $product_enable
}

utl::info FLW 976 "[llength $added] cells added, [llength $removed_spans] fillers removed, each new cell within [ord::dbu_to_microns $farthest] um of its target"

# fill the sites left open
# Fillers removed side by side open one span, which a new filler may cross.
set open_spans {}
foreach span [lsort -integer -index 0 [lsort -integer -index 1 $removed_spans]] {
    lassign $span row_y x_min x_max
    lassign [lindex $open_spans end] last_y last_min last_max
    if {[llength $open_spans] && $last_y == $row_y && $last_max >= $x_min} {
        lset open_spans end [list $row_y $last_min [expr {max($last_max, $x_max)}]]
    } else {
        lappend open_spans $span
    }
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set refilled 0
foreach inst [$block getInsts] {
    if {![string match ECO1_FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    set inside 0
    foreach span $open_spans {
        lassign $span row_y x_min x_max
        if {[$box yMin] == $row_y && [$box xMin] >= $x_min && [$box xMax] <= $x_max} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr refilled
        continue
    }
    utl::warn FLW 977 "filler [$inst getName] at [$box xMin] [$box yMin] lies outside the sites that the eco opened and is removed"
    odb::dbInst_destroy $inst
}
utl::info FLW 964 "$refilled fillers placed in the sites that the eco opened"
global_connect
check_placement -verbose

eco_route $touched $::env(REPORTS_DIR)/6_eco1_drc.rpt ""

utl::info FLW 969 "[expr {[llength [$block getInsts]] - $cell_count}] cells more than the release database"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 968 "eco1 written to $::env(RESULTS_DIR)/6_1_fill.odb"

# timing on the extracted wires
# The extractor rewrites the wires of many nets into its own order, and a database written after it streams with broken
# wires (run r21), so it is written before, and the swaps on these wires run in a session of their own
# (flow/eco1_timing.tcl).
set parasitics $::env(OBJECTS_DIR)/6_eco1.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $parasitics
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
}
utl::info FLW 962 "eco1 extracted: hold WNS [eco_worst_slack fast min] ps at fast, setup WNS [eco_worst_slack slow max] ps at slow"
