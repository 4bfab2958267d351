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

## Releases

Release 1.1 (commit 8d8ad8a) is the signed-off hand-off: the database of ECO
eco1 (doc/eco1.rst) on the release database of build C of run r16, with
`SIGNOFF PASS` from `signoff run --release` for `signoff/cpr.toml` and
`signoff/cpr_eco1.toml`, and every own check passed but the power check at
`WINDOW` 3 (60.17%). It rebuilds to its committed views only on a machine,
checkout path and environment like those of run r16. A clean checkout of its
flow inputs built by `make signoff` on a second machine (15 cores, AVX2
without AVX-512) gave `SIGNOFF FAIL cpr: 29 passed; failed: rebuilt` and
`SIGNOFF FAIL cpr_eco1: 30 passed; failed: rebuilt`. Every other check passed
there (release setup +14.46 ps at SS after the final swap, hold +7.84 ps at
FF, ECO setup +8.07 ps and hold +8.84 ps, IR drop 1.575%, `WINDOW` 3 at
60.17%, full load 37.079 mW), but its detailed route differed from the first
pass and the port timing of its views moved by up to 7.4 ps
(`ring_out_data[6]`).

Release 1.2 is not finished. The main branch now holds its flow, which gives
the same databases whatever the path, the environment and the thread count,
but its first build does not sign off yet:

- The rebuild repeats (run r17). The timing-driven placer kept its repair
  buffers, and the database it left depended on the heap layout, which the
  paths, the environment and the thread count move, so the resize step
  numbered its buffers from free slots in another order and the router, which
  takes nets in that order, routed differently. The placer now tries its
  repair virtually (`GPL_KEEP_OVERFLOW = 0`), and a setup repair after the
  resize step (`flow/place_repair.tcl`) rebuilds the buffer chains that the
  resize step then lays on the CORDIC sign nets. Build R2 (commit 21cebba,
  final stage at 4459d25, built by make into an empty folder) and build S2, a
  clean clone of the same commits in a longer path under `env -i` with
  another home folder, gave
  byte-identical databases from synthesis through the detailed route and the
  final stage, the same SPEF, the same release views byte for byte and the
  same GDS layout (only its header dates differ).
- On build R2 the release database reads setup +4.07 ps and hold +2.47 ps at
  sign-off, IR drop 1.58%, but `signoff run signoff/cpr.toml` fails
  `electrical`: 40 pins over the 0.32 ns slew limit at SS and 32 at FF (worst
  0.359 ns) on two nets that no swap of the same footprint can mend. ECO
  eco1 did not finish on R2: after a pin lost its access point (now handled
  by routing again), the router stopped at 850 violations after 64 passes
  across the smoothing band, 131 of them on the ECO's own nets (run r17), so
  the ECO database, its sign-off and the own checks on it were not run.
- The `numeric` case ends with one-sided tap 3 and tap 9 pairs that a lone
  block must clear, so the mutants check of eco1 catches its two held-value
  survivors (run r18).
- The cause of the `WINDOW` 3 miss is measured (run r19): the causal loop runs
  on every edge at an odd window and toggles more bits per pass than at full
  load. eco1 now swaps the loop's logic cells with slack for RVT. On R2 the
  swap took 1,545 cells to RVT, but with the ECO unfinished the `WINDOW` 3
  figure of the new flow was not measured. The attempts and their figures are
  in `signoff/pending` (runs r19 and r20).

The committed release views in `views/` come from build R2; the eco1 views in
`views/eco1/` are still release 1.1's, because eco1 did not finish on R2.

## Targets and results

The table gives release 1.1. Figures come from the ECO database of build C of
run r16 (a clean checkout of commit fe62221, built by make) unless the row
says otherwise. Figures whose
paths touch the macros rest on the typical-only `fakeregfile_32x46` view and
are estimates, as are power and IR drop.

| target | limit | result | run | commit | status |
|---|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r16 | fe62221 | met |
| bench, 12 runs against the model, RTL and gates | pass | pass, frozen and eco1 RTL and netlists | r16 | fe62221 | met |
| mutants, all / control | 85% / 70% | 93.3% / 100% on eco1 (93.3% / 95% frozen), survivors 12 and 28 on eco1, 12, 28 and 110 frozen; the two eco1 held-value survivors are caught by `numeric` | r18 | 49541ff | met |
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

- Release 1.2 is not signed off. The rebuilt release database of build R2
  fails `electrical` (slew on two nets, `signoff/pending`), and the fix, a
  slew margin for the repairs before the route, needs a new build from
  placement (run r17). ECO eco1 does not finish on R2 (850 route violations
  across the smoothing band after 64 passes), so `cpr_eco1` is not signed off
  on the new flow.
- Partial load at `WINDOW` 3 (60.17% on release 1.1, `signoff/pending`). The
  cause is measured (run r19), and four attempts are listed with their
  figures in the pending entry (runs r15 to r20). The rebuilt placement costs
  0.68 points at the clock-tree stage, and the one change measured to close
  the gap (smaller leaf trees below the causal loop's gates with smaller tap
  buffers and the loop's RVT, 59.87% on a what-if of release 1.1) changes the
  clock tree and is not built yet.
- `signoff run` lists `lock` as not applicable in a clone without the lock
  folder beside it; the sign-off runs were made in a checkout that has it.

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
of paths under 8 ps of setup slack for their SLVT twins, and those of paths
under 2 ps of hold slack for a slower twin, on the extracted wires before its
reports. `make layout-image` draws `runs/layout.png` from the ECO database.
Each stage runs again only when the content of its inputs changes. Build
output goes to `build/`.
