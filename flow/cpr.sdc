source $::env(CPR_FLOW)/strict.tcl
source $::env(CPR_CONSTRAINTS)/cpr_func.sdc

# scan timing in the flow
# Release scan_en and scan_in and time them as data at the functional period, so that hold repair sees every shift path. The shift constraints judge the same paths at 10 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$compute -max 0 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$compute -max 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring -max 0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
