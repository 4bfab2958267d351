name,figure,value
cpr,bench_cycles,12037
cpr,bench_estimates_per_cycle,1
cpr,bench_full_load_end_ns,11220
cpr,bench_full_load_start_ns,74.8
cpr,bench_idle_end_ns,2159.85
cpr,bench_idle_start_ns,1519.38
cpr,bench_partial_load_end_ns,3218.27
cpr,bench_partial_load_start_ns,158.95
cpr,bench_symbols_per_cycle,4
cpr,cell_area_um2,10040.5
cpr,core_area_um2,18393.7
cpr,die_area_um2,19021
cpr,excepted_endpoints,1700
cpr,exceptions,21
cpr,hold_slack_ns,0.002096
cpr,max_delays_ns,14.935
cpr,period_ns,0.935
cpr,power_mw,66.822
cpr,setup_slack_ns,0.004789
cpr,synth_cells,76549
cpr,timed_endpoints,17229
cpr,wire_length_um,297389
cpr_eco1,bench_cycles,12037
cpr_eco1,bench_estimates_per_cycle,1
cpr_eco1,bench_full_load_end_ns,11220
cpr_eco1,bench_full_load_start_ns,74.8
cpr_eco1,bench_idle_end_ns,2159.85
cpr_eco1,bench_idle_start_ns,1519.38
cpr_eco1,bench_partial_load_end_ns,3218.27
cpr_eco1,bench_partial_load_start_ns,158.95
cpr_eco1,bench_symbols_per_cycle,4
cpr_eco1,cell_area_um2,10056.5
cpr_eco1,core_area_um2,18393.7
cpr_eco1,die_area_um2,19021
cpr_eco1,excepted_endpoints,1720
cpr_eco1,exceptions,21
cpr_eco1,hold_slack_ns,0.002039
cpr_eco1,max_delays_ns,14.935
cpr_eco1,period_ns,0.935
cpr_eco1,power_mw,66.7319
cpr_eco1,setup_slack_ns,0.008327
cpr_eco1,synth_cells,75579
cpr_eco1,timed_endpoints,17229
cpr_eco1,wire_length_um,299427
