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

Run r08 (flow of commit 924bd22, final database with the supplies of the
scan-output buffers connected) gives `SIGNOFF PASS` from
`signoff run signoff/cpr.toml`, and every own check passes except the power
check at `WINDOW` 1, which stands in `signoff/pending`. The block is therefore
not signed off as a whole: partial load reads 65.1% of full load at
`WINDOW` 1 against 60%, for causes in the frozen RTL (run r10). The rerun of
the committed flow from placement and the release run from a clean checkout
were not finished, so release 1.0 is not named yet.

## Targets and results

Figures come from run r08 (`runs/r08_closure.rst`) unless the row says
otherwise. Figures whose paths touch the macros rest on the typical-only
`fakeregfile_32x46` view and are estimates, as are power and IR drop.

| target | limit | result | run | status |
|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r08 | met |
| bench, 12 runs against the model, RTL and gates | pass | pass | r08 | met |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | r08 | met |
| line and branch coverage | 90% | 100%, 99.3% | r08 | met |
| setup at SS, extracted, func / shift | slack 0 or more | +3.5 ps / +6.72 ns | r08 | met |
| hold at SS and FF, both modes | slack 0 or more | +8.8 ps at FF | r08 | met |
| clock insertion, SS / FF | 350 ps | 301.0 / 188.6 ps (`make check-clock`) | r08 | met |
| clock skew, SS / FF | 80 ps | 51.3 / 32.0 ps | r08 | met |
| static IR drop, VDD / VSS, Pad feed | 3% | 1.58% / 1.51% | r08 | met |
| slew, capacitance, port buffers | no violation | none | r08 | met |
| routing, DRC, LVS | clean | clean (DRC on 41 of 204 windows) | r08 | met |
| SLVT share | at most 25% | 22.0% (`make check-share`) | r08 | met |
| flops behind clock gates | at least 90% | 99.5% | r08 | met |
| scan chains | 8 on clk, 1 on ring_clk, under 500 | 8 x 494 and 164, all shift (`make check-scan`) | r08 | met |
| idle power, share of full load | 15% | 3.2% (`make check-power`) | r08 | met |
| partial power, share of full load | 60% | 54.3% at WINDOW 16, 59.7% at 15, 65.1% at 1 | r08 | open at WINDOW 1 |
| hand-off views read back | pass | LEF, Liberty SS and FF, SPEF pass (`make check-views`) | r08 | met |
| die | 19,021 um2 | 168.369 x 112.972 um | r08 | met |
| placed standard cells | about 50,000 (estimate) | 79,188 | r08 | see the specification, Size |

## What is open

- Partial load at `WINDOW` 1 (65.1%). With an odd window the causal CORDIC
  loads every cycle, and the odd smoothing taps reload zero on each valid
  block; both are RTL changes after the freeze.
- The figures rest on r08's routed database with the scan-output buffers
  joined to the supplies afterwards; the committed flow now joins them when
  it stitches the chains, and its rerun was not finished.
- The ECO stage (`make eco`) was not run to its end (run r09).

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

`make signoff` rebuilds the block to GDS, runs the whole `signoff run` and
then the project's own checks (`check-floorplan`, `check-clock`,
`check-scan`, `check-share`, `check-power`, `check-gating`, and a four-state
reset simulation of the final netlist). `make views` builds the hand-off views
and `make check-views` reads them back; `make ir-map` draws the static drop of
the last sign-off run. Each check has a `-bad` target that shows it failing
on a bad input.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make bench` runs the testbench alone, `make place`, `make cts`, `make route`
and `make final` run the flow stage by stage. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
