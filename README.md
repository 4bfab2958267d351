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

Release 1.1 is commit 8d8ad8a. Its release database and ECO database were
built by make from a clean checkout of commit fe62221 into an empty folder
(build C of run r16). Two more builds reproduced both layouts and every
committed view byte for byte: D, a clean checkout of commit 8d8ad8a built from
an empty folder, and B. The commits after fe62221 change no input of the flow.
On build C, in a checkout of commit 8d8ad8a, `signoff run --release` gives
`SIGNOFF PASS cpr: 30 passed` for `signoff/cpr.toml` and
`SIGNOFF PASS cpr_eco1: 31 passed` for `signoff/cpr_eco1.toml`, and every
own check passes on the ECO database except the power check at `WINDOW` 3, so
the block is not signed off as a whole.

- Partial load reads 60.17% of full load at `WINDOW` 3 against 60%. With an
  odd window the causal CORDIC runs on every edge, which no enable can stop
  without changing the output. All other windows are at or under 60%.
- The rebuild repeats (run r16). Earlier builds parted because global
  placement at eight threads left the database's tables in another order, so
  the resize step numbered its new nets differently and the detailed router,
  which takes nets in that order, routed differently (release 1.0 and its
  rebuilds). With global placement on one thread, three clean builds (A and B
  of commit 91927a8, C of fe62221) gave byte-identical databases from
  synthesis to the clock tree and again after the detailed route; their global
  route databases differ in bytes only, with the same guides and nets in the
  same order. B and C gave the same release and ECO layouts and identical
  views.
- The final stage now swaps the cells of paths under 8 ps of setup slack for
  their SLVT twins on the extracted wires (three cells here), which took the
  release database from -3.26 ps (run r15) to +10.85 ps without moving a cell
  or a wire.

## Targets and results

Figures come from the ECO database of build C of run r16 (a clean checkout of
commit fe62221, built by make) unless the row says otherwise. Figures whose
paths touch the macros rest on the typical-only `fakeregfile_32x46` view and
are estimates, as are power and IR drop.

| target | limit | result | run | commit | status |
|---|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r16 | fe62221 | met |
| bench, 12 runs against the model, RTL and gates | pass | pass, frozen and eco1 RTL and netlists | r16 | fe62221 | met |
| mutants, all / control | 85% / 70% | 93.3% / 90% on eco1 (93.3% / 95% frozen), 4 survivors (2 in the eco1 terms) | r16 | fe62221 | met |
| line and branch coverage | 90% | 100% / 99.3% | r16 | fe62221 | met |
| equivalence with the patched RTL | proved | pass | r16 | fe62221 | met |
| outputs of the changed modules, frozen against eco1 | proved | complete k-induction, test enable low (`make check-eco1-equiv`) | r16 | fe62221 | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged; 156 cells added, 2,408 resized, 903 nets rerouted | r16 | fe62221 | met |
| setup at SS, extracted, func / shift | slack 0 or more | eco1 +8.4 ps / +6.72 ns; release database +10.9 ps / +6.72 ns | r16 | fe62221 | met |
| hold at SS and FF, both modes | slack 0 or more | +8.9 ps at FF (both databases) | r16 | fe62221 | met |
| clock insertion, SS / FF | 350 ps | 302.0 / 188.8 ps (`make check-clock`) | r16 | fe62221 | met |
| clock skew, SS / FF | 80 ps | 52.1 / 32.0 ps | r16 | fe62221 | met |
| static IR drop, VDD / VSS, Pad feed | 3% | 1.57% / 1.51% | r16 | fe62221 | met |
| slew, capacitance, port buffers | no violation | none | r16 | fe62221 | met |
| routing, DRC, LVS | clean | clean (DRC on 41 of 204 windows) | r16 | fe62221 | met |
| SLVT share | at most 25% | 18.9% (`make check-share`) | r16 | fe62221 | met |
| flops behind clock gates | at least 90% | 99.5% | r16 | fe62221 | met |
| scan chains | 8 on clk, 1 on ring_clk, under 500 | 8 x 494 and 164, all shift (`make check-scan`) | r16 | fe62221 | met |
| full-load power, not above release 1.0 | 37.2 mW | 37.09 mW (release 1.0: 37.20 mW, r12) | r16 | fe62221 | met |
| idle power, share of full load | 15% | 3.09% | r16 | fe62221 | met |
| partial power at every WINDOW, share of full load | 60% | 52.36% (16) to 57.75% (1), 59.93% (5), 60.17% (3) | r16 | fe62221 | open at WINDOW 3 |
| hand-off views read back | pass | LEF, Liberty SS and FF late and min, SPEF pass (`make check-views`) | r16 | fe62221 | met |
| committed views equal a fresh build | Liberty within 0.5 ps or 1% | 0 entries differ in C; B's and D's views identical byte for byte | r16 | fe62221, 8d8ad8a | met |
| the same databases from two clean builds | identical | byte-identical to the clock tree and after detailed route; same final and ECO layouts (builds A to D) | r16 | 91927a8, fe62221, 8d8ad8a | met |
| die | 19,021 um2 | 168.369 x 112.972 um | r16 | fe62221 | met |
| placed standard cells | about 50,000 (estimate) | 79,344 | r16 | fe62221 | see the specification, Size |

Standard-cell power at TT with extracted parasitics (`make check-power` on the
ECO database of run r16, sixteen windows; run r15 read the same figures): full load 37.09 mW, idle 1.15 mW, partial
load 19.42 mW at `WINDOW` 16 and 22.31 mW at `WINDOW` 3, the worst. Release
1.0 read 37.20, 1.19, 19.99 and 22.90 mW (run r12), and 24.23 mW at `WINDOW`
1, now 21.42 mW. The split by group and unit at every window, before and after
the ECO, is in run r15.

## What is open

- Release 1.1 fails `rebuilt` from a clean checkout on another machine. A
  clean checkout of commit d3be036 (the flow inputs of 8d8ad8a), built by
  `make signoff` into an empty folder on a second machine (15 cores, AVX2
  without AVX-512), gave `SIGNOFF FAIL cpr: 29 passed; failed: rebuilt` and
  `SIGNOFF FAIL cpr_eco1: 30 passed; failed: rebuilt`. Every other check
  passed there: release database setup +14.46 ps at SS after the final
  stage's swap, hold +7.84 ps at FF, ECO database setup +8.07 ps and hold
  +8.84 ps, IR drop 1.575%, partial load at `WINDOW` 3 60.17% and full load
  37.079 mW. Its resize step gave the same buffers in other slots of the
  database, its detailed route differed from the first pass, and the port
  timing of its views moved by up to 7.4 ps (`ring_out_data[6]`) against the
  committed ones. Release 1.1 repeats only on a machine, path and environment
  like those of run r16. Run r17 finds the cause in global placement.
- Partial load at `WINDOW` 3 (60.17%, see Release 1.1), in `signoff/pending`.
  Three attempts were made: the two enable changes of the ECO (60.19% on the
  r12 database), the same with leakage recovery (60.17%), and the ECO on a
  new build (60.17%, runs r15 and r16).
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
and `make final` run the flow stage by stage; the final stage swaps the cells
of paths under 8 ps of setup slack for their SLVT twins on the extracted
wires before its reports. Each stage runs again only when
the content of its inputs changes. Build output goes to `build/`.
