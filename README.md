# cpr: decision-aided carrier phase recovery slice

`cpr` is one carrier phase recovery slice of a 400ZR-class coherent DSP,
hardened flat on ASAP7 at 1.069 GHz (0.935 ns). Each cycle it takes a block of
four complex symbols (two symbol times of both polarizations) from the
equalizer, estimates the common carrier phase with a decision-aided loop of 13
cycles, smooths the estimate with a 21-tap Wiener-weighted filter, and returns
the symbols derotated by the smoothed phase 29 cycles later. Four
`fakeregfile_32x46` macros hold the samples until the smoothed estimate
arrives. A daisy-chained 8-bit register ring on its own 250 MHz clock sets the
weights, the causal window and the slicer level. The DSP uses 28 slices.

![placed layout](runs/layout.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
block is placed within the timing target. Clock tree, routing, GDS and the
whole sign-off run are the open work, listed in `signoff/pending` and below.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | commit 6d1e8be, `signoff --only bench` |
| bench, 12 runs against the model | pass | pass | commit 6d1e8be |
| mutants (seeds 1, 2, 3) | 26 of 30, 14 of 20 | 28 to 30 of 30, 17 to 19 of 20 | commit 6d1e8be |
| line and branch coverage | 90% | 100% lines, 137 of 138 branches | commit 34a389e |
| placed setup WNS at SS, ideal clocks | no worse than -47 ps | -1.7 ps (TNS -3.6 ps) | commit bf32725, runs/r03 |
| placed standard cells | about 50,000 | 75,324 | commit bf32725, runs/r02, r03 |
| SLVT share | at most 25% | 27.8% after placement, 21.3% after threshold recovery (trial) | runs/r03 |
| flops behind clock gates | at least 90% | 99.5% (RTL count) | RTL |
| scan chains | 8 on clk and 1 on ring_clk, under 500 each | 8 x 494 and 164 | commit bf32725 |
| clock insertion, skew | 350 ps, 80 ps | not built yet | |
| hold at SS and FF | no violation | not built yet | |
| idle and partial power | 15% and 60% of full load | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact two-clock reference model and its own tests |
| `tb/`, `tests/` | testbench, scenario generator and generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `mk/` | flow scripts per stage and their make targets |
| `scripts/` | project checks that sign-off does not cover |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the
slang frontend, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only `SIGNOFF PASS` from `signoff run signoff/cpr.toml` is a sign-off.

## Commands

Test command (what CI runs):

    make ci

It runs the model's own tests, `signoff run --only lock,design,bench,mutants`,
the flow through placement, the floorplan and scan check (and its failure on a
bad floorplan), and `signoff run --early` on the placed database.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make bench` runs the testbench alone, `make place`, `make cts`, `make route`
and `make final` run the flow stage by stage. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
