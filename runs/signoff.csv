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
cpr,cell_area_um2,9814.51
cpr,core_area_um2,18393.7
cpr,die_area_um2,19021
cpr,excepted_endpoints,1700
cpr,exceptions,21
cpr,hold_slack_ns,0.008831
cpr,max_delays_ns,14.935
cpr,period_ns,0.935
cpr,power_mw,66.0554
cpr,setup_slack_ns,0.003532
cpr,synth_cells,76549
cpr,timed_endpoints,17229
cpr,wire_length_um,296824
