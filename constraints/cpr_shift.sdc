source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_mode is tied high while shifting, which bypasses the reset synchronisers
set_case_analysis 1 [get_ports scan_mode]
# scan_en is tied high while shifting, which selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# scan chains
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$compute -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$compute -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# equalizer and demapper
set_input_delay {*}$compute -max 420 [get_ports eq_*]
set_input_delay {*}$compute -min 0 [get_ports eq_*]
set_output_delay {*}$compute -max 375 [get_ports dm_*]
set_output_delay {*}$compute -min 0 [get_ports dm_*]

# register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# clock crossings
# no chain mixes the clocks, so ring_clk to clk carries only the functional synchroniser and shadow paths, bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk is bounded like the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# The resets have no budget of their own. A zero input delay gives the bound below a start point, which OpenSTA needs to time a path from an input.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n is asynchronous and, with the synchroniser bypassed, reaches every synchronous clear of clk, so it is bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and, with the synchroniser bypassed, reaches every synchronous clear of ring_clk, so it is bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous input has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
