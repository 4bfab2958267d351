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

The design is **not signed off**. The RTL is frozen at commit 69246de, and
the block is routed to GDS with clean routing, DRC and LVS. The last full
`signoff run` (run r06) ended in `SIGNOFF FAIL` with 25 checks passed and
three open: the static IR drop, a 1.9 ps hold miss at the fast corner on
four macro data pins, and unbuffered scan outputs. They stand in
`signoff/pending` with their figures and causes. `make eco` adds the missing
buffers on the routed database, but its routing did not converge (run r07).

## Targets and results

Figures come from run r06 (commit 69246de, `signoff run --record`, and the
project's own checks on the same database) unless the row says otherwise.
Figures whose paths touch the macros rest on the typical-only
`fakeregfile_32x46` view and are estimates.

| target | limit | result | status |
|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | met |
| bench, 12 runs against the model, RTL and gates | pass | pass | met |
| mutants | 26 of 30, 14 of 20 | pass (seeds 1, 2, 3 at commit 6d1e8be: 28 to 30 of 30, 17 to 19 of 20) | met |
| line and branch coverage | 90% | pass | met |
| setup at SS, extracted, both modes | slack 0 or more | +10.1 ps | met |
| hold at SS and FF, both modes | slack 0 or more | -1.9 ps at FF, 4 endpoints | open |
| clock insertion, slow / fast | 350 ps | 295.9 / 191.2 ps (`make check-clock`) | met |
| clock skew, slow / fast | 80 ps | 50.3 / 38.6 ps | met |
| port registers and clock pins (sign-off clocks check) | 30 ps of the mean | pass | met |
| static IR drop, VDD / VSS | 3% | 9.17% / 7.38% | open |
| slew, capacitance, port buffers | no violation | scan_out ports unbuffered | open |
| routing, DRC, LVS | clean | clean (DRC on 41 of 204 windows) | met |
| SLVT share | at most 25% | 21.0% (`make check-share`) | met |
| flops behind clock gates | at least 90% | 99.5% | met |
| scan chains | 8 on clk and 1 on ring_clk, under 500 each | 8 x 494 and 164, all shift clean (`make check-scan`) | met |
| idle / partial power, share of full load | 15% / 60% | 3.1% / 54.3% (odd window 59.8%), extracted, TT (`make check-power`) | met |
| placed standard cells | about 50,000 | 78,571 (runs r02, r06) | 57% over |
| die | 1.5:1 from 54% | 168.369 x 112.972 um, 19,021 um2 | fixed at RTL freeze |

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

It runs the model's own tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, the floorplan and scan check (and its failure on a
bad floorplan), and `signoff run --early` on the placed database.

`make signoff` rebuilds the block to GDS, runs the whole `signoff run` and
then the project's own checks (`check-floorplan`, `check-clock`,
`check-scan`, `check-share`, `check-power`, and a four-state reset simulation
of the final netlist). Each check has a `-bad` target that shows it failing
on a bad input.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make bench` runs the testbench alone, `make place`, `make cts`, `make route`
and `make final` run the flow stage by stage. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
