source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 935 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_mode only selects the reset synchroniser bypass and is tied low in this mode
set_case_analysis 0 [get_ports scan_mode]
# scan_en is tied low in this mode, so every scan flop takes its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# scan_in is held low by the tester interface outside shift and has no functional reader
set_case_analysis 0 [get_ports scan_in*]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# equalizer and demapper
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 420 [get_ports eq_*]
set_input_delay {*}$compute -min 0 [get_ports eq_*]
set_output_delay {*}$compute -max 375 [get_ports dm_*]
set_output_delay {*}$compute -min 0 [get_ports dm_*]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan outputs follow the last flop of each chain and are only observed in shift mode, so a small budget keeps them timed here
set_output_delay {*}$compute -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# clock crossings
# ring_clk to clk carries the commit request, the status request and the shadow set, which the active set samples one synchronised request later, so one clk period bounds the skew between request and data
set_max_delay 935 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk carries the commit acknowledge, the status acknowledge, the reset flag and the snapshot, bounded like the other direction
set_max_delay 935 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# The resets have no budget of their own. A zero input delay gives the bound below a start point, which OpenSTA needs to time a path from an input.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n is asynchronous and feeds only the first stage of its synchroniser, so it is bounded by one clk period
set_max_delay 935 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and feeds only the first stage of its synchroniser, so it is bounded by one ring_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous input has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
