kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_32x46 = 1.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.935
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_estimates_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 1.5:1 from 54% starting utilization,
# die 168.369 x 112.972 um.
[[goal]]
figure = "die_area_um2"
max = 19021.0
