# supply layers above M7
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# nets named after an instance
# The SPEF writes an internal node as net:index, which the reader takes for a pin when an instance has the net's name, and the node's wire is lost. Such nets are renamed before extraction.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
utl::info FLW 981 "$renamed nets renamed apart from their instances"
