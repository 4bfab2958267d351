foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_STEP CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CAUSE ERROR: $name is not set"
        exit 2
    }
}
set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
file mkdir $out

# power at TT, setup at SS, hold at FF
set corner [dict get {power TT slack SS hold FF} $step]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach file [glob $libraries/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
        read_liberty $file
    }
}
read_liberty $libraries/fakeregfile_32x46.lib
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# Escaped slashes are renamed after the parasitics are read, as in the power
# check, so that the buffers below the gates take their activity from the trace.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub -all {\\/} [$inst getName] / plain]} {
        $inst rename $plain
    }
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set period 0.935e-9

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [master_of $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]]
}

proc sta_pin {inst port} {
    return [sta::find_pin [$inst getName]/$port]
}

# transitions a cycle on one pin, from the annotated activity
proc toggles {inst port} {
    set pin [sta_pin $inst $port]
    if {$pin eq "NULL"} {
        return 0.0
    }
    return [expr {[lindex [get_property $pin activity] 0] * $::period}]
}

proc net_caps {net} {
    set net [sta::find_net [$net getName]]
    return [list [expr {1e15 * [$net wire_capacitance $::scene max]}] [expr {1e15 * [$net pin_capacitance $::scene max]}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# swap sets of instance and master pairs, made in memory and undone
proc swap {pairs} {
    set undo {}
    foreach {name master} $pairs {
        set inst [$::block findInst $name]
        lappend undo $name [master_of $inst]
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    return $undo
}

proc read_swaps {sets} {
    foreach file [glob -nocomplain $::out/swap_*.tsv] {
        regexp {swap_(\w+)\.tsv$} $file -> kind
        set handle [open $file]
        dict set sets $kind [split [string trim [read $handle]] "\n\t"]
        close $handle
    }
    if {[dict exists $sets rvt_loop]} {
        dict set sets combined [concat [dict get $sets loop_leaves] [dict get $sets taps] [dict get $sets rvt_loop]]
    }
    return $sets
}

# clock network by level
# A cell's level is the level of the net that its output drives. Dummy loads
# of the tree builder drive nothing and take the level of the net they load.
set level [dict create]
set gate_of [dict create]
set pending [list [list [[$block findBTerm clk] getNet] trunk ""]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net here gate
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || [dict exists $level $name]} continue
        if {[string match ICG* [master_of $inst]]} {
            dict set level $name gate
            dict set gate_of $name $name
            lappend pending [list [output_net $inst] below $name]
            continue
        }
        if {![is_repeater $inst]} continue
        if {$name eq "clk_trunk_0"} {
            dict set level $name trunk
        } elseif {[regexp {^clk_(trunk_[1-9]|quadrant_)} $name]} {
            dict set level $name tree
        } elseif {[regexp {^clk_(own_)?tap_} $name]} {
            dict set level $name tap
        } elseif {[regexp {^clk_match_} $name]} {
            dict set level $name match
        } else {
            dict set level $name $here
        }
        if {$gate ne ""} {
            dict set gate_of $name $gate
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend pending [list $next [dict get $level $name] $gate]
        }
    }
}
set levels {trunk tree tap gate below match}
set level_label {trunk "trunk (pin to root)" tree "tree (root to taps)" tap "tap to gate" gate "gates (ICG)"
    below "below the gates" match "matching chains (ungated)"}

# flip-flops by gate, through the buffers below it
set flops_of [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    lappend flops $inst
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {[dict exists $gate_of [$driver getName]]} {
        dict lappend flops_of [dict get $gate_of [$driver getName]] $inst
    }
}

# trunk and tree buffers, and tap buffers, one size down
set clock_swaps [dict create upper {} taps {}]
foreach {name level_name} $level {
    if {$level_name in {trunk tree tap} && ![string match clkload* $name]} {
        set smaller [dict get {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
            [master_of [$block findInst $name]]]
        dict lappend clock_swaps [expr {$level_name eq "tap" ? "taps" : "upper"}] $name $smaller
    }
}

# causal chain stages by register name, and the logic cone ahead of each
# A cone cell reached from two stages stays with the first.
set stages {
    runsum     {^u_runsum/(sum_[iq]|any_valid)}
    fold       {^u_cordic_causal/fold_}
    stage2     {^u_cordic_causal/gen_stage\[2\]\.}
    stage3     {^u_cordic_causal/gen_stage\[3\]\.}
    stage4     {^u_cordic_causal/gen_stage\[4\]\.}
    stage5     {^u_cordic_causal/gen_stage\[5\]\.}
    phase      {^u_cordic_causal/phase\[}
    flags      {^u_(runsum/changed|cordic_causal/stage_changed|sincos_causal/out_changed)}
    table      {^u_sincos_causal/(cos|sin)_out}
    estimate   {^u_derot_tent\[\d\]/(cos|sin)_q}
    products   {^u_derot_tent\[\d\]/(i_cos|q_sin|q_cos|i_sin)}
}
set stage_of [dict create]
set stage_flops [dict create]
set stage_gates [dict create]
foreach inst $flops {
    set name [plain [$inst getName]]
    dict for {stage pattern} $stages {
        if {![regexp $pattern $name]} continue
        dict lappend stage_flops $stage $inst
        dict set stage_of [$inst getName] $stage
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[dict exists $gate_of [$driver getName]]} {
            dict set stage_gates $stage [dict get $gate_of [$driver getName]] 1
        }
        break
    }
}
set shared 0
dict for {stage members} $stage_flops {
    set pending [lmap inst $members {[$inst findITerm D] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set inst [[$net getFirstOutput] getInst]
        set name [$inst getName]
        if {[$inst isBlock] || [is_flop $inst] || [string match ICG* [master_of $inst]]} continue
        if {[dict exists $stage_of $name]} {
            if {[dict get $stage_of $name] ne $stage} {
                incr shared
            }
            continue
        }
        dict set stage_of $name $stage
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
puts "causal chain: [dict size $stage_of] cells in [dict size $stage_flops] stages, $shared cone cells reached from a second stage"

# leaf trees of the loop one size down, and their dummy loads at the smallest size
# The loop's gates open on every edge at full load and at an odd WINDOW alike.
set loop_gates {}
foreach {stage gates} $stage_gates {
    if {$stage ni {estimate products}} {
        lappend loop_gates {*}[dict keys $gates]
    }
}
dict set clock_swaps loop_buffers {}
dict set clock_swaps loop_dummies {}
foreach {name gate} $gate_of {
    if {$name eq $gate || $gate ni $loop_gates} continue
    set master [master_of [$block findInst $name]]
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    if {[string match clkload* $name]} {
        dict lappend clock_swaps loop_dummies $name \
            [expr {[string match BUF* $master] ? "BUFx2_ASAP7_75t_$flavour" : "INVx1_ASAP7_75t_$flavour"}]
    } elseif {[dict exists {BUFx16f_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 1 BUFx8_ASAP7_75t_L 1} $master]} {
        dict lappend clock_swaps loop_buffers $name [dict get {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
            BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} $master]
    }
}
dict set clock_swaps loop_leaves [concat [dict get $clock_swaps loop_buffers] [dict get $clock_swaps loop_dummies]]

# hold at the fast corner with each swap set
if {$step eq "hold"} {
    puts "hold WNS at FF: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    dict for {kind pairs} [read_swaps $clock_swaps] {
        set undo [swap $pairs]
        puts "with $kind: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
        swap $undo
    }
    exit 0
}

# setup slack of the chain's cells at the slow corner
if {$step eq "slack"} {
    proc worst_slack {inst} {
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [sta_pin $inst [[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        return $worst
    }

    set base_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set table [open $out/chain_slack.tsv w]
    set slack_of [dict create]
    set bins [dict create]
    foreach {name stage} $stage_of {
        set inst [$block findInst $name]
        set slack [worst_slack $inst]
        puts $table [join [list $stage [plain $name] [master_of $inst] [format %.1f $slack]] \t]
        if {[is_flop $inst]} continue
        dict set slack_of $name $slack
        dict incr bins "$stage|[expr {$slack < 50 ? 0 : $slack < 100 ? 1 : $slack < 200 ? 2 : 3}]"
    }
    close $table
    puts "\nchain logic cells by setup slack at SS (ps)"
    puts [format "%-10s %9s %9s %10s %12s" stage "under 50" "50 to 100" "100 to 200" "200 and over"]
    foreach stage [dict keys $stages] {
        set row [format %-10s $stage]
        foreach bin {0 1 2 3} {
            append row [format " %9d" [expr {[dict exists $bins "$stage|$bin"] ? [dict get $bins "$stage|$bin"] : 0}]]
        }
        puts $row
    }

    # lower-power twin of a cell: RVT of the same size, or the next smaller size
    # Sizes written with p (x1p5, xp33) are on the flow's do-not-use list.
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem size fast flavour]} {
                dict lappend sizes $stem|$fast|$flavour $size
            }
        }
    }
    proc twin {inst kind} {
        if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [master_of $inst] -> stem size fast flavour]} {
            return ""
        }
        if {$kind eq "rvt"} {
            return [expr {$flavour eq "R" ? "" : "${stem}x${size}${fast}_ASAP7_75t_R"}]
        }
        set smaller [lmap other [dict get $::sizes $stem|$fast|$flavour] {expr {$other < $size ? $other : [continue]}}]
        if {![llength $smaller]} {
            return ""
        }
        return "${stem}x[tcl::mathfunc::max {*}$smaller]${fast}_ASAP7_75t_$flavour"
    }

    # Swaps are made together and undone on every path that ends under the
    # floor, until no such path is left. The floor keeps room for the wires
    # that a resize would change.
    proc clean_swaps {candidates floor} {
        set swapped [dict create]
        foreach {name master} [swap $candidates] {
            dict set swapped $name $master
        }
        for {set round 0} {$round < 40} {incr round} {
            set undo {}
            foreach end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
                foreach pin [[$end path] pins] {
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {$inst eq "NULL"} continue
                    set touched [list $inst]
                    set net [sta::sta_to_db_net [$pin net]]
                    if {$net ne "NULL"} {
                        lappend touched {*}[lmap iterm [$net getITerms] {$iterm getInst}]
                    }
                    foreach other $touched {
                        if {[dict exists $swapped [$other getName]]} {
                            dict set undo [$other getName] [dict get $swapped [$other getName]]
                        }
                    }
                }
            }
            if {![dict size $undo]} break
            puts "round $round: [dict size $undo] swaps undone"
            swap $undo
            foreach name [dict keys $undo] {
                dict unset swapped $name
            }
        }
        set kept {}
        foreach name [dict keys $swapped] {
            lappend kept $name [master_of [$::block findInst $name]]
        }
        swap $swapped
        return $kept
    }

    # timing-clean swap sets on the chain's logic, flip-flops and clock cells kept
    # The loop set leaves out the estimate registers and the products, which
    # draw less than 60% of their full-load power at partial load.
    foreach {kind scope} {rvt chain smaller chain rvt loop smaller loop} {
        set candidates {}
        dict for {name slack} $slack_of {
            if {$scope eq "loop" && [dict get $stage_of $name] in {estimate products}} continue
            set master [twin [$block findInst $name] $kind]
            if {$slack >= 30.0 && $master ne "" && [[ord::get_db] findMaster $master] ne "NULL"} {
                lappend candidates $name $master
            }
        }
        set kept [clean_swaps $candidates 10.0]
        set file [open $out/swap_${kind}_$scope.tsv w]
        foreach {name master} $kept {
            puts $file "$name\t$master"
        }
        close $file
        set undo [swap $kept]
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        swap $undo
        puts "swap $kind, $scope: [expr {[llength $candidates] / 2}] candidates with 30 ps, [expr {[llength $kept] / 2}] kept,\
            setup WNS [format %.1f $base_wns] ps before and [format %.1f $wns] ps after"
    }

    # register clock arrival with each swap set
    set clock_pins {}
    foreach inst $flops {
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[dict exists $level [$driver getName]]} {
            lappend clock_pins [sta_pin $inst CLK]
        }
    }
    proc arrivals {pins} {
        set values [lmap pin $pins {get_property $pin arrival_max_rise}]
        return [format "latest %.1f ps, spread %.1f ps, setup WNS %.1f ps" [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    puts "register clock arrival at SS, [llength $clock_pins] clk flip-flops: [arrivals $clock_pins]"
    dict for {kind pairs} [read_swaps $clock_swaps] {
        set undo [swap $pairs]
        puts "with $kind: [arrivals $clock_pins]"
        swap $undo
    }
    exit 0
}

# power of every cell for each trace
# Each trace is read in turn. The swap sets are applied after the plain
# figures, measured and undone.
proc cell_power {name} {
    set cell [sta::find_instance $name]
    return [lmap value [lrange [sta::instance_power $cell $::scene] 0 2] {expr {1000 * $value}}]
}

proc sum_power {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [tcl::mathop::+ {*}[cell_power $name]]}]
    }
    return $total
}

proc add {dictionary key values} {
    upvar $dictionary sums
    if {![info exists sums] || ![dict exists $sums $key]} {
        dict set sums $key [lrepeat [llength $values] 0.0]
    }
    dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
}

set cells {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isBlock]} {
        lappend cells [$inst getName]
    }
}
set data_pins {}
foreach inst $flops {
    foreach port {D SI SE QN} {
        set pin [sta_pin $inst $port]
        if {$pin ne "NULL"} {
            lappend data_pins $pin
        }
    }
}
set swaps [read_swaps $clock_swaps]

set results [dict create]
foreach item $::env(CHECK_LOADS) {
    lassign [split $item =] load trace
    read_vcd -scope power_window/bench/dut $trace
    set total [sum_power $cells]
    dict set results $load total $total

    # clock levels
    foreach {name level_name} $level {
        set power [cell_power $name]
        add results "$load|level|$level_name" [concat 1 $power]
        if {$level_name eq "tap"} {
            dict set results $load tap_power $name $power
        }
        if {[string match clkload* $name]} {
            add results "$load|dummy|$level_name" [concat 1 $power]
        }
    }

    # gate openings and enable toggles
    foreach {name level_name} $level {
        if {$level_name ne "gate"} continue
        set inst [$block findInst $name]
        set opens [expr {[toggles $inst GCLK] / 2.0}]
        dict set results $load opens $name $opens
        dict set results $load enable $name [toggles $inst ENA]
        regsub -all {\[\d+\]} [plain $name] {[*]} group
        regsub {/u_icg$} $group {} group
        set below [expr {[dict exists $flops_of $name] ? [llength [dict get $flops_of $name]] : 0}]
        add results "$load|group|$group" [list 1 $below $opens [expr {$opens * $below}]]
    }

    # chain stages with their gates and leaf trees
    foreach {name stage} $stage_of {
        set inst [$block findInst $name]
        lassign [cell_power $name] internal switching leakage
        if {[is_flop $inst]} {
            add results "$load|stage|$stage" [list 1 0 $internal $switching $leakage 0.0 0.0 \
                [toggles $inst D] [toggles $inst QN] [expr {[toggles $inst CLK] / 2.0}] 0.0]
        } else {
            add results "$load|stage|$stage" [list 0 1 0.0 0.0 $leakage [expr {$internal + $switching}] 0.0 0.0 0.0 0.0 0.0]
        }
    }
    foreach {stage gates} $stage_gates {
        foreach gate [dict keys $gates] {
            set members {}
            foreach {name owner} $gate_of {
                if {$owner eq $gate} {
                    lappend members $name
                }
            }
            add results "$load|stage|$stage" [list 0 0 0.0 0.0 0.0 0.0 [sum_power $members] 0.0 0.0 0.0 0.0]
        }
    }

    # what-if swaps
    dict for {kind pairs} $swaps {
        set undo [swap $pairs]
        dict set results $load swap $kind [list [expr {[llength $pairs] / 2}] [expr {$total - [sum_power $cells]}]]
        swap $undo
    }

    # flip-flop clock pins, with the data pins held
    set_power_activity -pins $data_pins -density 0 -duty 0.5
    foreach inst $flops {
        set name [$inst getName]
        set internal [lindex [cell_power $name] 0]
        add results "$load|clock_pins" [list 1 $internal]
        if {[dict exists $stage_of $name]} {
            add results "$load|stage|[dict get $stage_of $name]" [list 0 0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 $internal]
        }
    }
    unset_power_activity -pins $data_pins
}

# report
set loads [lmap item $::env(CHECK_LOADS) {lindex [split $item =] 0}]
set report [open $out/cause.txt w]
proc say {line} {
    puts $::report $line
    puts $line
}
proc columns {format values} {
    return [join [lmap value $values {format $format $value}] ""]
}
proc result {key {width 1}} {
    if {[dict exists $::results $key]} {
        return [dict get $::results $key]
    }
    return [lrepeat $width 0.0]
}

say "standard-cell power in mW at TT, extracted parasitics"
say "[format %-34s load][columns %10s $loads]"
say "[format %-34s {standard cells}][columns %10.3f [lmap load $loads {dict get $results $load total}]]"

set caps [dict create]
foreach {name level_name} $level {
    set net [output_net [$block findInst $name]]
    if {$net ne "NULL"} {
        add caps $level_name [net_caps $net]
    }
}
say "\nclock network by level: cells (dummy loads), wire and pin capacitance of the nets they drive (fF),\
    internal / switching / leakage in mW"
say "[format %-28s level][format %12s cells][format %9s wire][format %8s pins][columns %24s $loads]"
foreach level_name $levels {
    lassign [result "[lindex $loads 0]|level|$level_name" 4] count
    lassign [result "[lindex $loads 0]|dummy|$level_name" 4] dummies
    lassign [expr {[dict exists $caps $level_name] ? [dict get $caps $level_name] : {0 0}}] wire pins
    set row "[format %-28s [dict get $level_label $level_name]][format %12s "[expr {int($count)}] ([expr {int($dummies)}])"]"
    append row "[format %9.1f $wire][format %8.1f $pins]"
    foreach load $loads {
        lassign [result "$load|level|$level_name" 4] count internal switching leakage
        append row [format %24s [format "%.3f/%.3f/%.4f" $internal $switching $leakage]]
    }
    say $row
}
set row "[format %-28s {dummy loads, all levels}][format %29s {}]"
foreach load $loads {
    set sum {0 0 0 0}
    foreach level_name $levels {
        set sum [lmap a $sum b [result "$load|dummy|$level_name" 4] {expr {$a + $b}}]
    }
    lassign $sum count internal switching leakage
    append row [format %24s [format "%.3f/%.3f/%.4f" $internal $switching $leakage]]
}
say $row
set row "[format %-28s {flip-flop clock pins}][format %12d [llength $flops]][format %17s {}]"
foreach load $loads {
    lassign [result "$load|clock_pins" 2] count internal
    append row [format %24s [format "%.3f/-/-" $internal]]
}
say $row

say "\ngates by enable: gates, flip-flops below, opens a cycle per gate"
say "[format %-52s group][format %6s gates][format %7s flops][columns %10s $loads]"
set groups [lsort -unique [lmap key [dict keys $results] {expr {[regexp {^[^|]+\|group\|(.*)$} $key -> group] ? $group : [continue]}}]]
set totals [dict create]
foreach group $groups {
    lassign [result "[lindex $loads 0]|group|$group" 4] count below
    set row "[format %-52s $group][format %6d [expr {int($count)}]][format %7d [expr {int($below)}]]"
    foreach load $loads {
        lassign [result "$load|group|$group" 4] count below opens clocked
        append row [format %10.3f [expr {$opens / $count}]]
        add totals $load [list $opens $clocked]
    }
    say $row
}
say "[format %-65s {gates open a cycle, all gates}][columns %10.1f [lmap load $loads {lindex [dict get $totals $load] 0}]]"
say "[format %-65s {gated flip-flops clocked a cycle}][columns %10.1f [lmap load $loads {lindex [dict get $totals $load] 1}]]"

# tap nets and the saving with every gate at its tap
# The tap net's switching power is split over its loads by their distance
# from the tap buffer. A gate moved to its tap carries that share of wire on
# its gated side, where it toggles only in the cycles that the gate opens.
# Its enable then runs the same distance and toggles as the trace says, so
# the net saving takes that wire off at half the clock's rate per toggle.
say "\ntaps: loads (gates + chains), routed length (um), wire and pin capacitance (fF), farthest gate (um), and for each\
    load the switching power (mW), mean gate opens a cycle, and the saving with every gate at its tap (mW), clock wire\
    alone and net of the enable wire"
say "[format %-16s tap][format %9s loads][format %8s routed][format %7s wire][format %6s pins][format %9s farthest][columns %29s $loads]"
set far {}
set savings [dict create]
foreach {name level_name} $level {
    if {$level_name ne "tap" || [string match clkload* $name]} continue
    set inst [$block findInst $name]
    set net [output_net $inst]
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -detailed_route
    regexp {([0-9.]+)\s*um} [utl::redirectStringEnd] -> routed
    lassign [net_caps $net] wire pins
    lassign [$inst getLocation] tap_x tap_y
    set distances {}
    set gates 0
    set chains 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        lappend distances [list [$load_inst getName] [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / 1000.0}]]
        if {[string match ICG* [master_of $load_inst]]} {
            incr gates
        } elseif {![string match clkload* [$load_inst getName]]} {
            incr chains
        }
    }
    set spread [tcl::mathop::+ {*}[lmap pair $distances {lindex $pair 1}]]
    set farthest [tcl::mathfunc::max {*}[lmap pair $distances {lindex $pair 1}]]
    set row "[format %-16s $name][format %9s "$gates + $chains"][format %8.1f $routed][format %7.1f $wire][format %6.1f $pins][format %9.1f $farthest]"
    foreach load $loads {
        lassign [dict get $results $load tap_power $name] internal switching
        set wire_power [expr {$switching * $wire / ($wire + $pins)}]
        set saving 0.0
        set net_saving 0.0
        set open_sum 0.0
        foreach pair $distances {
            lassign $pair gate distance
            if {![dict exists $results $load opens $gate]} continue
            set opens [dict get $results $load opens $gate]
            set open_sum [expr {$open_sum + $opens}]
            set share [expr {$wire_power * $distance / $spread}]
            set saving [expr {$saving + $share * (1.0 - min($opens, 1.0))}]
            set net_saving [expr {$net_saving + $share * (1.0 - min($opens, 1.0) - 0.5 * [dict get $results $load enable $gate])}]
            if {$load eq [lindex $loads 0]} {
                lappend far [list $gate $name $distance]
            }
        }
        add savings $load [list $saving $net_saving]
        append row [format %29s [format "%.4f %.2f %.4f %.4f" $switching [expr {$open_sum / max($gates, 1)}] $saving $net_saving]]
    }
    say $row
}
say "[format %-55s {saving with every gate at its tap}][columns %29s [lmap load $loads {format "%.4f %.4f" {*}[dict get $savings $load]}]]"
say "\ngates farther than 20 um from their tap: distance (um), opens and enable toggles a cycle"
foreach item [lsort -real -decreasing -index 2 $far] {
    lassign $item gate tap distance
    if {$distance < 20.0} break
    say "[format %-54s [plain $gate]][format %-14s $tap][format %6.1f $distance][columns %12s [lmap load $loads {
        format "%.2f %.2f" [dict get $results $load opens $gate] [dict get $results $load enable $gate]}]]"
}

say "\ncausal chain by stage: power in mW (flip-flop internal, of it the clock pin, flip-flop switching, logic, gate and\
    buffers below), toggles a cycle at D and Q, loads a cycle, Q toggles a load, logic energy a load (fJ)"
set chain [dict create]
foreach load $loads {
    say "$load"
    say "[format %-10s stage][format %6s flops][format %6s logic][format %9s ff_int][format %9s clk_pin][format %9s ff_sw]\
[format %9s logic][format %9s gate][format %9s total][format %8s D][format %8s Q][format %7s loads][format %8s Q/load][format %9s fJ/load]"
    foreach stage [dict keys $stages] {
        lassign [result "$load|stage|$stage" 11] count logic internal switching leakage combinational gate d q passes clock
        set total [expr {$internal + $switching + $leakage + $combinational + $gate}]
        add chain $load [list $internal $clock $switching $combinational $gate $total]
        set rate [expr {$count > 0 ? $passes / $count : 0.0}]
        set energy [expr {$rate > 0 ? 1e-3 * $combinational / ($rate / $::period) * 1e15 : 0.0}]
        say "[format %-10s $stage][format %6d [expr {int($count)}]][format %6d [expr {int($logic)}]][columns %9.4f [list $internal $clock $switching $combinational $gate $total]]\
[format %8.1f $d][format %8.1f $q][format %7.3f $rate][format %8.1f [expr {$rate > 0 ? $q / $rate : 0.0}]][format %9.0f $energy]"
    }
    say "[format %-22s {causal chain}][columns %9.4f [dict get $chain $load]]"
}

say "\nwhat-if swaps: cells, saving in mW for each load"
say "[format %-14s swap][format %7s cells][columns %10s $loads]"
dict for {kind pairs} $swaps {
    set row "[format %-14s $kind][format %7d [lindex [dict get $results [lindex $loads 0] swap $kind] 0]]"
    append row [columns %10.4f [lmap load $loads {lindex [dict get $results $load swap $kind] 1}]]
    say $row
}
close $report
puts "CAUSE REPORT WRITTEN"
exit 0
