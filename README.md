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

## Release 1.1

Release 1.1 hands off the database of ECO eco1 (doc/eco1.rst). The ECO
changes the clock-gate enables of the causal CORDIC and of the odd smoothing
taps as a patch on a copy of the frozen RTL (`eco/eco1.patch`), and a script
on the routed release database (`flow/eco1.tcl`) adds the new gates on filler
sites, reroutes only the touched nets and swaps cell thresholds in place. No
cell moves and the clock tree is unchanged. Every output stays bit-exact with
release 1.0, which the testbench, sign-off's equivalence against the
resynthesized patched RTL and a formal proof of both changed modules
(`make check-eco1-equiv`) show.

Release 1.1 is commit 7ef9b04. Its release database was rebuilt from a clean
checkout of commit 91927a8 into an empty build folder, and the ECO ran on it
with the scripts of commit ed3f636 (run r15). The commits in between and up
to 7ef9b04 change no input of either. On commit 7ef9b04,
`signoff run signoff/cpr_eco1.toml --release` gives
`SIGNOFF PASS cpr_eco1: 31 passed`, and every own check passes on the ECO
database except the power check at `WINDOW` 3, so the block is not signed off
as a whole. `signoff run signoff/cpr.toml --release` on the release database
gives `SIGNOFF FAIL cpr: 29 passed; failed: slack`, the pending item below.

- Partial load reads 60.17% of full load at `WINDOW` 3 against 60%. With an
  odd window the causal CORDIC runs on every edge, which no enable can stop
  without changing the output. All other windows are at or under 60%.
- `signoff run signoff/cpr.toml` on the release database fails setup by
  3.26 ps on one weight multiplier path (listed in `signoff/pending`). The
  detailed router does not repeat from one database, so each rebuild of
  release 1.0 lands a few ps apart (+4.2, +2.5 and -3.3 ps in runs r11, r12
  and r15). The ECO database closes the path at +8.4 ps.
- For the same reason a later clean rebuild is expected to fail sign-off's
  rebuilt check on the Liberty arcs of `eq_valid` and `eq_frame`, as release
  1.0's did. Global placement, clock tree and global route repeat exactly
  across two clean checkouts (run r14); the flow change that would make those
  two inputs' arcs independent of the route is not made.

## Targets and results

Figures come from the ECO database of run r15 (release database of commit
91927a8, ECO scripts of commit ed3f636) unless the row says otherwise. Figures
whose paths touch the macros rest on the typical-only `fakeregfile_32x46`
view and are estimates, as are power and IR drop.

| target | limit | result | run | commit | status |
|---|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r15 | ed3f636 | met |
| bench, 12 runs against the model, RTL and gates | pass | pass, eco1 RTL and netlist | r15 | ed3f636 | met |
| mutants, all / control | 26 of 30, 14 of 20 | pass, 4 survivors (2 in the eco1 terms) | r15 | ed3f636 | met |
| line and branch coverage | 90% | pass | r15 | ed3f636 | met |
| equivalence with the patched RTL | proved | pass | r15 | ed3f636 | met |
| outputs of the changed modules, frozen against eco1 | proved | complete k-induction, test enable low (`make check-eco1-equiv`) | r15 | 2b1bef0 | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged; 156 cells added, 2,405 resized, 903 nets rerouted | r15 | ed3f636 | met |
| setup at SS, extracted, func / shift | slack 0 or more | +8.4 ps / +6.72 ns (release database -3.3 ps) | r15 | ed3f636 | met on eco1 |
| hold at SS and FF, both modes | slack 0 or more | +8.9 ps at FF | r15 | ed3f636 | met |
| clock insertion, SS / FF | 350 ps | 302.0 / 188.8 ps (`make check-clock`) | r15 | ed3f636 | met |
| clock skew, SS / FF | 80 ps | 52.1 / 32.0 ps | r15 | ed3f636 | met |
| static IR drop, VDD / VSS, Pad feed | 3% | 1.57% / 1.51% | r15 | ed3f636 | met |
| slew, capacitance, port buffers | no violation | none | r15 | ed3f636 | met |
| routing, DRC, LVS | clean | clean (DRC on 41 of 204 windows) | r15 | ed3f636 | met |
| SLVT share | at most 25% | 19.0% (`make check-share`) | r15 | ed3f636 | met |
| flops behind clock gates | at least 90% | 99.5% | r15 | ed3f636 | met |
| scan chains | 8 on clk, 1 on ring_clk, under 500 | 8 x 494 and 164, all shift (`make check-scan`) | r15 | ed3f636 | met |
| full-load power, not above release 1.0 | 37.2 mW | 37.09 mW (release 1.0: 37.20 mW, r12) | r15 | ed3f636 | met |
| idle power, share of full load | 15% | 3.09% | r15 | ed3f636 | met |
| partial power at every WINDOW, share of full load | 60% | 52.36% (16) to 57.75% (1), 59.93% (5), 60.17% (3) | r15 | ed3f636 | open at WINDOW 3 |
| hand-off views read back | pass | LEF, Liberty SS and FF late and min, SPEF pass (`make check-views`) | r15 | ed3f636 | met |
| committed views equal a fresh build | Liberty within 0.5 ps or 1% | all equal (views of this build) | r15 | ed3f636 | met on this build |
| die | 19,021 um2 | 168.369 x 112.972 um | r15 | ed3f636 | met |
| placed standard cells | about 50,000 (estimate) | 79,344 | r15 | ed3f636 | see the specification, Size |

Standard-cell power at TT with extracted parasitics (`make check-power` on the
ECO database, sixteen windows): full load 37.09 mW, idle 1.15 mW, partial
load 19.42 mW at `WINDOW` 16 and 22.31 mW at `WINDOW` 3, the worst. Release
1.0 read 37.20, 1.19, 19.99 and 22.90 mW (run r12), and 24.23 mW at `WINDOW`
1, now 21.42 mW. The split by group and unit at every window, before and after
the ECO, is in run r15.

## What is open

- Partial load at `WINDOW` 3 (60.17%, see Release 1.1). Three attempts were
  made: the two enable changes of the ECO (60.19% on the r12 database), the
  same with leakage recovery (60.17%), and the ECO on the new build.
- Setup of the rebuilt release database (-3.3 ps) and the rebuilt check of a
  later rebuild, both from the detailed router (runs r14 and r15).
- Two mutant survivors in the new held-value terms have no test, because the
  testbench is locked for the ECO (verification plan).
- `signoff run` lists `lock` as not applicable in a clone without the lock
  folder beside it; the release runs were made in a checkout that has it.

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
| `eco/` | RTL patches of ECOs, applied by make to a copy of `rtl/` |
| `views/` | committed LEF abstract and Liberty models of the release database (`make views`) and, in `views/eco1/`, of the ECO database (`make views-eco1`) |
| `signoff/` | sign-off configurations (`cpr`, `cpr_eco1`), locked limits and pending items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the
slang frontend, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only `SIGNOFF PASS` from `signoff run` of `signoff/cpr.toml` (the release
database) and `signoff/cpr_eco1.toml` (the ECO database) is a sign-off.

## Commands

Test command (what CI runs):

    make ci

It runs the model's own tests, `signoff run --only lock,design,bench,coverage,mutants`
on the frozen RTL and on the eco1 RTL, the clock-gate enable check of both,
the formal check of the ECO's changed modules, the flow through placement,
the floorplan and scan check (and its failures on bad floorplans), and
`signoff run --early` on the placed database.

`make signoff` rebuilds the release database to GDS, runs ECO eco1 on it,
builds both sets of hand-off views, runs the whole `signoff run` of
`signoff/cpr.toml` and of `signoff/cpr_eco1.toml` (each compares its committed
views with the fresh ones) and then every one of the project's own checks on
the ECO database, even after one has failed: `check-floorplan`, `check-clock`,
`check-scan`, `check-share`, `check-power` (sixteen windows, split by group
and unit), `check-gating`, `check-eco1-equiv`, `check-views`, and a
four-state reset simulation of the final netlist. `make release` runs
`signoff run --release` of both configurations on the same build. `make eco1`
runs the ECO alone; `make views` and `make views-eco1` copy the LEF and
Liberty views into `views/` and `views/eco1/`. Each check has a `-bad` target
that shows it failing on a bad input. `make eco` is the older repair stage
(scan-output and hold buffers), which make signoff does not run.

Other targets: `make cases` regenerates `tests/cases/` from the model,
`make bench` runs the testbench alone, `make place`, `make cts`, `make route`
and `make final` run the flow stage by stage. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
