proc cpr_module_name {name} {
    set name [string trimleft $name "\\"]
    if {[string match {$paramod*} $name]} {
        set name [lindex [split $name "\\"] 1]
    }
    return [lindex [split $name $] 0]
}

proc cpr_escape {name} {
    return [string map {\[ \\\[ \] \\\]} [string trimleft $name "\\"]]
}

# Return a dict from module name to the full paths of its instances, as the
# database names them, read from the hierarchical netlist of synthesis.
proc cpr_module_paths {} {
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    set children {}
    set module ""
    while {[gets $netlist line] >= 0} {
        if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module [cpr_module_name $name]
            dict set children $module {}
        } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type instance]} {
            dict lappend children $module [list [cpr_module_name $type] [cpr_escape $instance]]
        }
    }
    close $netlist

    set paths {}
    set pending [list [list $::env(DESIGN_NAME) ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module prefix
        foreach child [dict get $children $module] {
            lassign $child type instance
            if {![dict exists $children $type]} continue
            set path $prefix$instance
            dict lappend paths $type $path
            lappend pending [list $type $path/]
        }
    }
    return $paths
}

proc cpr_paths_of {paths modules} {
    set found {}
    foreach module $modules {
        if {[dict exists $paths $module]} {
            lappend found {*}[dict get $paths $module]
        }
    }
    return $found
}

proc cpr_under {inst prefixes} {
    set name [$inst getName]
    foreach prefix $prefixes {
        if {[string first $prefix/ $name] == 0} {
            return 1
        }
    }
    return 0
}

proc cpr_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 900 "port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc cpr_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc cpr_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cpr_core {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [cpr_um [$core xMin]] [cpr_um [$core yMin]] [cpr_um [$core xMax]] [cpr_um [$core yMax]]]
}

# Data-flow regions from west to east, by instance path under the top.
set ::cpr_regions {
    input {u_in u_derot_tent* u_slicer* u_corr}
    loop {u_history u_runsum u_cordic_causal u_sincos_causal}
    smoothing {u_wiener u_cordic_smooth u_sincos_smooth}
    output {u_delay u_derot_final* gen_out*}
    north {u_ring}
}
set ::cpr_local_density 0.60
set ::cpr_macro_halo 2.0
set ::cpr_macro_channel 5.0
set ::cpr_north_min 3.0

proc cpr_region_of {inst} {
    set name [$inst getName]
    dict for {region patterns} $::cpr_regions {
        foreach pattern $patterns {
            if {[string match $pattern/* $name] || [string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}

proc cpr_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
}

proc cpr_macro_columns {} {
    lassign [cpr_core] x0 y0 x1 y1
    set height [[[lindex [cpr_macros] 0] getMaster] getHeight]
    set stack [expr {4 * [cpr_um $height] + 5 * $::cpr_macro_halo}]
    return [expr {$y1 - $y0 < $stack + $::cpr_macro_channel ? 2 : 1}]
}

# Widths of the regions, each from its own cell area at the local density,
# with the spare width of the core shared out in proportion.
proc cpr_floorplan {} {
    lassign [cpr_core] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set area [dict create input 0 loop 0 smoothing 0 output 0 north 0 free 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} continue
        set master [$inst getMaster]
        set cell [expr {[cpr_um [$master getWidth]] * [cpr_um [$master getHeight]]}]
        set region [cpr_region_of $inst]
        if {$region eq ""} {
            set region free
        }
        dict set area $region [expr {[dict get $area $region] + $cell}]
    }

    set macro [[lindex [cpr_macros] 0] getMaster]
    set column [expr {$::cpr_macro_halo + [cpr_um [$macro getWidth]] + $::cpr_macro_channel}]
    set columns [cpr_macro_columns]
    set bands {input loop smoothing output}
    set needed 0.0
    foreach band $bands {
        if {[dict get $area $band] <= 0} {
            utl::error FLW 904 "region $band holds no cells, so the region table no longer matches the design"
        }
        set need($band) [expr {[dict get $area $band] / ($::cpr_local_density * $height)}]
        set needed [expr {$needed + $need($band)}]
    }
    set scale [expr {($width - $columns * $column) / $needed}]

    set plan [dict create area $area columns $columns scale $scale]
    set x $x0
    foreach band {input loop smoothing macro output} {
        if {$band eq "macro"} {
            set span [expr {$columns * $column}]
        } else {
            set span [expr {$need($band) * $scale}]
        }
        dict set plan $band [list $x [expr {$x + $span}]]
        set x [expr {$x + $span}]
    }
    set west [expr {[lindex [dict get $plan macro] 0] - $x0}]
    set north [expr {max($::cpr_north_min, [dict get $area north] / ($::cpr_local_density * $west))}]
    dict set plan north [list [expr {$y1 - $north}] $y1]
    return $plan
}

proc cpr_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set halo [cpr_dbu $::cpr_macro_halo]
    set macros [cpr_macros]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getOrient] ne "MY"} {
            utl::error FLW 960 "macro $name is placed [$macro getOrient], so its pins do not face east"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            utl::error FLW 961 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 962 "macro $name lies outside the core"
        }
        if {([$box xMax] + $halo - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            utl::error FLW 963 "macro $name is off the placement grid"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
                [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
                utl::error FLW 964 "macro $name is within the halo of [$other getName]"
            }
        }
    }
    utl::info FLW 965 "[llength $macros] macros legal"
}
