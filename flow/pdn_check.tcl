# supply connectivity
# Tie cells from the floorplan's tie repair are not placed yet, so only the grid and the placed cells are checked here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        utl::error FLW 940 "$net grid is not connected: $message"
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            utl::error FLW 941 "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}
utl::info FLW 942 "supply grid connected"
