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

Release 1.2 (flow at commit 29ce90a, views committed at cf5d691) is the
database of ECO eco1 (doc/eco1.rst) on the release database of build R3 of
run r21. R3 was built by make from an empty build folder with the flow
inputs of commit d74743d, and its eco1 ran at commit 29ce90a.
`signoff run --release` gives `SIGNOFF PASS cpr: 30 passed` on the release
database and `SIGNOFF PASS cpr_eco1: 31 passed` on the ECO database. It is
not a complete hand-off: the own power check fails at `WINDOW` 3, 5 and 7
(60.96%, 60.69% and 60.24%), and full load reads 37.88 mW, above release
1.1's 37.09 mW (`signoff/pending`, run r21).

Release 1.2 changes the flow, not the design:

- The placer tries its timing repair virtually, and a setup repair follows
  the resize step (run r17). The databases no longer depend on the checkout
  path, the environment or the thread count. Build S3, a clean clone in a
  longer path under `env -i` with another home folder, gave byte-identical
  databases to the clock tree, the same DEF after the final stage, and
  release views identical byte for byte to R3's (SPEF apart from its date).
  Its eco1 gave the same ECO DEF and eco1 views identical byte for byte.
- The global-route stage repairs slew and capacitance to 80% of their limits
  after its timing repair (`flow/route_repair.tcl`), because the estimate
  ran up to 17% below the extracted slew. R2's release database had failed
  `electrical` on 40 pins, and R3's passes with 0.277 ns worst at FF.
- eco1 runs its swap on the extracted wires in a session of its own, because
  a database written after extraction streams with broken wires, and it runs
  again from the release copy when the router stops on a pin without access
  point (DRT-1231).

Release 1.1 (commit 8d8ad8a) is the previous signed-off hand-off, with
`SIGNOFF PASS` from `signoff run --release` for both configurations on
build C of run r16, and every own check passed but the power check at
`WINDOW` 3 (60.17%). It rebuilds to its committed views only on a machine,
checkout path and environment like those of run r16: a clean checkout of its
flow inputs built on a second machine gave `SIGNOFF FAIL` on `rebuilt` in
both configurations, because its placement depended on the heap layout
(run r17).

## Targets and results

The table gives release 1.2. Figures come from the ECO database of build R3
of run r21 (flow inputs of commit d74743d built by make from an empty
folder, eco1 run at commit 29ce90a) unless the row says otherwise.
Figures whose paths touch the macros rest on the typical-only
`fakeregfile_32x46` view and are estimates, as are power and IR drop.

| target | limit | result | run | commit | status |
|---|---|---|---|---|---|
| throughput (bench) | 4 symbols, 1 estimate a cycle | 4.0 and 1.0 | r21 | 29ce90a | met |
| bench, 12 runs against the model, RTL and gates | pass | pass, frozen and eco1 RTL and netlists | r21 | 29ce90a | met |
| mutants, all / control | 85% / 70% | 93.3% / 100% on eco1, survivors 12 and 28 (frozen: 93.3% / 95%, survivors 12, 28 and 110) | r21 | 29ce90a | met |
| line and branch coverage | 90% | 100% / 99.3% | r21 | 29ce90a | met |
| equivalence with the patched RTL | proved | pass | r21 | 29ce90a | met |
| outputs of the changed modules, frozen against eco1 | proved | complete k-induction, test enable low (`make check-eco1-equiv`) | r21 | 29ce90a | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged; 156 cells added, 3,140 resized, 919 nets rerouted | r21 | 29ce90a | met |
| setup at SS, extracted, func / shift | slack 0 or more | eco1 +8.33 ps / +6.75 ns; release database +4.79 ps / +6.76 ns | r21 | 29ce90a | met |
| hold at SS and FF, both modes | slack 0 or more | eco1 +2.04 ps, release database +2.10 ps (both in shift at FF, `scan_in[8]`) | r21 | 29ce90a | met |
| clock insertion, SS / FF | 350 ps | 307.5 / 194.4 ps (`make check-clock`) | r21 | 29ce90a | met |
| clock skew, SS / FF | 80 ps | 59.4 / 39.8 ps | r21 | 29ce90a | met |
| static IR drop, VDD / VSS, Pad feed | 3% | 1.58% / 1.51% | r21 | 29ce90a | met |
| slew, capacitance, port buffers | no violation | none, worst slew 0.277 ns at FF | r21 | 29ce90a | met |
| routing, DRC, LVS | clean | clean | r21 | 29ce90a | met |
| SLVT share | at most 25% | 21.1% (`make check-share`) | r21 | 29ce90a | met |
| flops behind clock gates | at least 90% | 99.5% | r21 | 29ce90a | met |
| scan chains | 8 on clk, 1 on ring_clk, under 500 | 9 chains, 4,116 flops, all shift (`make check-scan`) | r21 | 29ce90a | met |
| full-load power, not above release 1.1 | 37.09 mW | 37.88 mW (release 1.1: 37.09 mW, r16) | r21 | 29ce90a | open |
| idle power, share of full load | 15% | 3.14% | r21 | 29ce90a | met |
| partial power at every WINDOW, share of full load | 60% | 53.04% (16) to 60.96% (3); over at `WINDOW` 3, 5 and 7 (60.96%, 60.69%, 60.24%) | r21 | 29ce90a | open at WINDOW 3, 5 and 7 |
| hand-off views read back | pass | LEF, Liberty SS and FF late and min, SPEF pass (`make check-views`) | r21 | 29ce90a | met |
| committed views equal a fresh build | Liberty within 0.5 ps or 1% | `rebuilt` passes in both configurations | r21 | 29ce90a | met |
| the same results from a second clean build | identical | build S3 (longer path, `env -i`, other home): databases byte-identical to the clock tree, same final DEF, release views identical; eco1 views identical and the same ECO DEF | r21 | 6abdf9a, 29ce90a | met |
| die | 19,021 um2 | 168.369 x 112.972 um | r21 | 29ce90a | met |
| placed standard cells | about 50,000 (estimate) | 79,358 | r21 | 29ce90a | see the specification, Size |

Standard-cell power at TT with extracted parasitics (`make check-power` on the
ECO database of run r21, sixteen windows): full load 37.88 mW, idle 1.19 mW,
partial load 20.09 mW at `WINDOW` 16 and 23.09 mW at `WINDOW` 3, the worst.
Release 1.1 read 37.09, 1.15, 19.42 and 22.31 mW (run r16). The split by
group and unit at every window is in run r21.

## What is open

- Partial load at `WINDOW` 3, 5 and 7 (60.96%, 60.69% and 60.24% on release
  1.2; release 1.1 missed only `WINDOW` 3, at 60.17%; `signoff/pending`). The cause is measured (run r19), and the attempts are
  listed with their figures in the pending entry (runs r15 to r20). The new
  flow's placement already reads 0.42 points higher at `WINDOW` 3 than
  release 1.1's (run r21).
- Full load of release 1.2 reads 37.88 mW, above release 1.1's 37.09 mW
  (`signoff/pending`). At placement the new flow reads no more than release
  1.1, and barring the resize step's largest buffers did not lower it, so the
  rise comes from the clock-tree stage on and was not traced further (run
  r21).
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
