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

![final layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit f3f3358. Its database was rebuilt by `make signoff`
from a clean checkout of commit 5e14c7b into an empty build folder (run r12);
commit f3f3358 changes no input of the flow against it, only the committed
Liberty views (taken from that build), the make rule of the own checks and
the project's power script.
`signoff run signoff/cpr.toml --release` on that build gives `SIGNOFF PASS cpr: 30 passed`.
The project's own checks pass except the power check at `WINDOW` 1, which
stands in `signoff/pending`, so the block is not signed off as a whole:
partial load reads 65.1% of full load at `WINDOW` 1 against 60%, for causes
in the frozen RTL (run r10).

The rebuild does not repeat the earlier build exactly. The global router wrote
the guide segments of one net in another order than in run r11, the detailed
routes differ from there on, and the Liberty arcs of `eq_valid` and
`eq_frame` moved by up to 3.4 ps. Sign-off's rebuilt check allows 0.5 ps, so
it failed on the first release run against views committed from run r11, and
a later rebuild can fail it again.

## Targets and results

Figures come from the release build (run r12, commit 5e14c7b) unless the row
says otherwise. Figures whose paths touch the macros rest on the typical-only
`fakeregfile_32x46` view and are estimates, as are power and IR drop.

| target | limit | result | run | commit | status |
|---|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r12 | 5e14c7b | met |
| bench, 12 runs against the model, RTL and gates | pass | pass | r12 | 5e14c7b | met |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r12 | 5e14c7b | met |
| line and branch coverage | 90% | 100%, 99.3% | r12 | 5e14c7b | met |
| setup at SS, extracted, func / shift | slack 0 or more | +2.5 ps / +6.72 ns | r12 | 5e14c7b | met |
| hold at SS and FF, both modes | slack 0 or more | +8.2 ps at FF | r12 | 5e14c7b | met |
| clock insertion, SS / FF | 350 ps | 301.8 / 188.9 ps (`make check-clock`) | r12 | 5e14c7b | met |
| clock skew, SS / FF | 80 ps | 51.6 / 31.7 ps | r12 | 5e14c7b | met |
| static IR drop, VDD / VSS, Pad feed | 3% | 1.58% / 1.51% | r12 | 5e14c7b | met |
| slew, capacitance, port buffers | no violation | none | r12 | 5e14c7b | met |
| routing, DRC, LVS | clean | clean (DRC on 41 of 204 windows) | r12 | 5e14c7b | met |
| SLVT share | at most 25% | 22.0% (`make check-share`) | r12 | 5e14c7b | met |
| flops behind clock gates | at least 90% | 99.5% | r12 | 5e14c7b | met |
| scan chains | 8 on clk, 1 on ring_clk, under 500 | 8 x 494 and 164, all shift (`make check-scan`) | r12 | 5e14c7b | met |
| idle power, share of full load | 15% | 3.2% (`make check-power`) | r12 | 5e14c7b | met |
| partial power, share of full load | 60% | 54.3% at WINDOW 16, 59.7% at 15, 65.1% at 1 | r12 | 5e14c7b | open at WINDOW 1 |
| hand-off views read back | pass | LEF, Liberty SS and FF, SPEF pass (`make check-views`) | r12 | 5e14c7b | met |
| committed views equal a fresh build | Liberty within 0.5 ps or 1% | LEF and both Liberty files equal | r12 | f3f3358 | met |
| die | 19,021 um2 | 168.369 x 112.972 um | r12 | 5e14c7b | met |
| placed standard cells | about 50,000 (estimate) | 79,188 | r12 | 5e14c7b | see the specification, Size |

Standard-cell power at TT with extracted parasitics (`make check-power`,
run r12): full load 37.2 mW, partial load 20.2 mW at `WINDOW` 16 and
24.2 mW at `WINDOW` 1, idle 1.19 mW. The split by group and unit is in the
run record.

## What is open

- Partial load at `WINDOW` 1 (65.1%). With an odd window the causal CORDIC
  loads every cycle, and the odd smoothing taps reload zero on each valid
  block; both are RTL changes after the freeze. The item stands in
  `signoff/pending` and in the integration notes.
- A rebuild need not reproduce the committed Liberty views within sign-off's
  tolerance (see Release 1.0).

Every other target in the table is closed in the release build without an
ECO. The ECO stage (`make eco`) passes a database with nothing to fix on
unchanged, and on the routed database of run r06 it closed the nine missing
port buffers and the macro hold misses in two rounds (run r13).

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
| `views/` | committed LEF abstract and Liberty models (`make views`) |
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
the clock-gate enable check, the flow through placement, the floorplan and
scan check (and its failures on bad floorplans), and `signoff run --early` on
the placed database.

`make signoff` rebuilds the block to GDS and builds the hand-off views, runs
the whole `signoff run` (which compares the committed views with the fresh
ones) and then every one of the project's own checks, even after one has
failed: `check-floorplan`, `check-clock`, `check-scan`, `check-share`,
`check-power` (which also splits each load's power by group and unit),
`check-gating`, `check-views`, and a four-state reset simulation of the final
netlist. `make release` runs `signoff run --release` on the same build.
`make views` builds the hand-off views and copies the LEF and Liberty into
`views/`; `make ir-map` draws the static drop of the last sign-off run. Each
check has a `-bad` target that shows it failing on a bad input. `make eco`
runs the ECO stage on the routed database (scan-output buffers and hold
buffers at the macro inputs, in rounds, rerouting only the touched nets); it
passes a database with nothing to fix on unchanged.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make bench` runs the testbench alone, `make place`, `make cts`, `make route`
and `make final` run the flow stage by stage. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
