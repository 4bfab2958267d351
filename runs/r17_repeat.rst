==========================================================
r17: a rebuild that repeats under any path and environment
==========================================================

Release 1.1 (commit 8d8ad8a) repeated on the machine of run r16, but a clean
checkout of the same flow inputs, built by ``make signoff`` on a second
machine (15 cores, AVX2 without AVX-512), failed ``rebuilt`` in both
configurations. That build's resize step gave the same 18 buffers as r16's, of
the same masters at the same places on the same nets, but its detailed route
started from 18,596 violations instead of 18,605, and the port timing of its
views moved by up to 7.4 ps. This record finds what the resize step's result
depends on, removes it, and compares two clean builds under the conditions
that parted them.

Cause
=====

The tests ran on one machine (AMD EPYC, family 25, 15 cores, the kind named
above) from release 1.1's own databases. Each stage was run in a scratch
folder from the same input file, and its output compared by the SHA-1 of the
``.odb`` and of the DEF that OpenROAD writes from it.

The resize step repeats. From build C's ``3_3_place_gp.odb`` (made on the
machine of run r16) it wrote a ``3_4_place_resized.odb`` identical byte for
byte to C's own. The step's result depends only on its input database.

Global placement does not. From C's ``3_2_place_iop.odb``, which is the same
file on both machines, the placement step wrote databases whose DEF was always
the same, but whose bytes changed with the length of the scratch folder's path
and with the environment. The same path and environment gave the same bytes
in every rerun, with or without address-space randomization, so the step is
deterministic for a given memory layout and nothing else:

.. list-table::
   :header-rows: 1

   * - run of the placement step (one thread, repair kept)
     - ``3_3_place_gp.odb``
   * - folders ``gp_base``, ``gp_base2``, ``gp_base3``, and ``gp_norand2``,
       ``gp_norand3`` with randomization off
     - ``aa4f2aaf37ae``
   * - folder ``gp_norand`` (randomization off), two runs
     - ``c0489030e1b2``
   * - folder ``gp_b``; folder ``gp_nofma`` with glibc's AVX2 and FMA
       variants off
     - ``481728cce051``
   * - ``env -i`` with three variables; ``OMP_NUM_THREADS=1``
     - ``9ebf4a3a50cc``; ``eff8780d8f33``
   * - a folder of 38 characters, and this machine's clean build of
       d3be036
     - ``14fa5a2c5447``
   * - build C (machine of run r16); the second machine's build
     - ``9339a124a305``; ``c6b27f3410d4``

Every one of these has the DEF of C's placement. The resize step run on
five of them gave DEFs that differ only in the order of the pins within a net,
and databases in which the 18 new buffers and nets hold other object numbers
(for example ``net8074`` to ``net8091`` at numbers 77,672 to 77,709 in one and
in another order in C). The detailed router takes nets in that order.

The step that leaves the layout in the database is the timing-driven
placer's repair. By default it keeps the buffers and resizes of each
timing-driven iteration in the netlist (``keep resizer changes at: 1`` in the
log), and the second iteration removes the first one's 4,411 cells before it
repairs again. The placer's code was not read, but the bytes follow the
memory layout and nothing else, so the order in which that repair removes and
creates cells must follow the heap, and the database's free slots are left
in another order whenever the paths, the environment or the thread count
change the allocations (run r16's eight threads were one such change). One
thread made the builds of one machine agree only because they shared a path
and an environment.

Fix
===

With ``GPL_KEEP_OVERFLOW = 0`` (``flow/config.mk``) the placer tries its
repair virtually and undoes it through its journal in order. Its databases
then agree under every condition tried:

.. list-table::
   :header-rows: 1

   * - placement step, repair virtual
     - ``3_3_place_gp.odb``
   * - folder names of 5 and 41 characters, one thread; eight threads; ``env -i``
     - ``162ca90d8c2a`` in each
   * - repair not timing-driven at all, folder names of 5 and 60 characters
     - ``5d71bfa124b6`` in each (not adopted)
   * - repair kept but only in one iteration (reweighting at 20% overflow),
       folder names of 5 and 46 characters
     - ``e0c726ba2a95`` and ``01b182700a6b`` (still differ)

Eight threads now give the same bytes as one, so placement runs at the
flow's eight threads again.

Without the kept repair the resize step buffers the placed netlist on its
own. It found 440 slew violations and chained up to twelve buffers on the
CORDIC sign nets, so the placed design read -490 ps (release 1.1: -31.6 ps)
and the clock-tree stage's repair ended at -32.6 ps (release 1.1: +0.03 ps).
Two other fixes of the resize step were tried on the same placement and
dropped: gain buffering before the step (``repair_design -pre_placement``,
8,258 buffers, -609 ps) and a fanout limit of 16 or 24 (-311 and -468 ps).
Setup repair after the step (``flow/place_repair.tcl``, ``repair_timing
-setup`` before detailed placement) took the same placement from -502 to
-34.1 ps in 114 s, and is now part of the placement stage. That repair puts
buffers on some nets from a flip-flop's ``QN`` to the next ``SI``, so the
floorplan check, which followed each chain from net to net, lost all nine
chains in CI; it now follows a chain through such buffers, and a new bad case
(``tests/cases/floorplan_bad_chain.tcl``, one flip-flop taken off chain 3)
must fail it. Both R2's and release 1.1's placements give eight chains of
494 and one of 164 flip-flops.

Two clean builds
================

Each build ran ``make`` into an empty folder on this machine. Build R ran in
the project's checkout with the session's environment. Build S ran in a clean
clone whose path is 45 characters longer (46 for S2), under ``env -i`` with
six variables (five for S2) and another home folder, which are the
conditions that parted the placements above.

.. list-table::
   :header-rows: 1

   * - database
     - R and S of commit 49da485 (repair virtual)
     - R2 and S2 of commit 21cebba (with the setup repair; final stage at
       4459d25)
   * - ``1_synth``, ``2_floorplan``
     - ``a094529342c1``, ``73fc584411d1`` in both, as in release 1.1
     - the same
   * - ``3_3_place_gp``
     - ``162ca90d8c2a`` in both
     - ``162ca90d8c2a`` in both
   * - ``3_4_place_resized``
     - ``aea89c36ed52`` in both
     - ``a40b03338ea6`` in both
   * - ``3_place``
     - ``e5f27fab300c`` in both
     - ``1eb368ffa136`` in both
   * - ``4_cts``
     - ``7bea3e1afa73`` in both
     - ``818fcba12ce8`` in both
   * - ``5_1_grt``
     - not routed
     - bytes differ; the net and instance tables and every route guide the
       same and in the same order (as in run r16)
   * - ``5_2_route``, ``5_route``
     - not routed
     - ``15347fb3d612``, ``07e5831fe6a4`` in both; the same violations after
       every pass (18,878, 2,094, 1,247, 32, 4, 4, 0)
   * - ``6_1_fill``, ``6_final`` (after the final swaps)
     - not built
     - ``ba5f91557762``, ``7e2cc5b1e647`` in both; SPEF identical but for
       its date
   * - release views (LEF, Liberty SS and FF late and min, netlists, SPEF)
     - not built
     - identical byte for byte (SPEF but for its date); the GDS differs in
       its header dates only (KLayout's layout comparison finds no
       difference)

Timing of R2 at each stage, against release 1.1 (build C of run r16):

.. list-table::
   :header-rows: 1

   * - stage
     - R2 setup WNS (ps)
     - release 1.1 setup WNS (ps)
   * - placement (estimated wires)
     - -37.1
     - -31.6
   * - clock tree, after repair
     - -4.6
     - +0.03
   * - global route, after repair
     - -24.5 (9 endpoints)
     - -8.1 (5 endpoints)
   * - routed and extracted, before the final swap
     - -15.58
     - -3.26
   * - after the final swap
     - +4.07 (76 cells to SLVT)
     - +10.85 (3 cells)

The route ended clean after seven passes (18,878, 2,094, 1,247, 32, 4, 4, 0
violations) in 62 minutes. The routed database also read -0.54 ps of hold at
FF on a scan hop with no cell between its flip-flops
(``u_wiener/gen_tap[8].tap_product_q[1]`` to ``gen_tap[6].pair_i[9]``), so
the final stage and eco1 now also swap the launch flip-flop and data cells of
paths under 2 ps of hold slack for their next slower twin where setup keeps
20 ps (one flip-flop, LVT to RVT, hold +1.99 ps, setup unchanged).

Sign-off of R2's release database
=================================

``signoff run signoff/cpr.toml --record`` on R2 (commit 4459d25, views
copied from R2)::

    FAIL  electrical   7 of 13 items passed, 227 s
        fail slew/func/SS: 40 pins over; worst u_runsum/_2007_/A2 0.3358 ns (at most 0.32), u_runsum/_1768_/A2 0.3357 ns (at most 0.32)
        fail slew/func/FF: 32 pins over; worst clone14178/A 0.3593 ns (at most 0.32), load_slew13384/A 0.3573 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 228 s
    SIGNOFF FAIL cpr (not signed off): 28 passed; failed: electrical

Setup reads +4.07 ps and hold +2.47 ps, IR drop 1.58%, cell area 10,011 um2
(release 1.1: 9,815 um2). Two nets carry the slew misses. ``u_runsum/_1063_``
(31 loads) is driven by an ``AND3x1`` that is already SLVT, and ``net13385``
(56 loads, among them the clone and the load-slew buffer named above) by a
``BUFx16f`` at the end of a long wire. Neither can be mended by a swap of the
same footprint, so the fix lies before the route (a slew margin for the
repairs of the placement and global-route stages), which needs a new build
from placement.

ECO eco1 on R2
==============

eco1 swapped 20,847 SLVT cells for LVT and 1,545 causal-loop cells for RVT
and placed its 156 cells, but its detailed route stopped five minutes in::

    [ERROR DRT-1231] Pin u_history/gen_entry\[8\].data_i\[1\]$_DFF_P_/SE does not have access point

The pin is on a scan-enable net that eco1 does not touch; a new cell or
filler beside it has probably taken its last access point (not examined). The routing procedure now removes the wires
of such a net and routes again (commit 226db7d). In the second attempt the
router started from 2,358 violations and stopped at 850 after 64 passes::

    [INFO FLW-0966] route pass 64: 850 violations (6_eco1_drc.rpt-64.rpt)
    [ERROR FLW-0967] detailed routing ended with 850 violations, the last pass report listing 850

They are shorts (424), end-of-line keep-outs (321), metal spacing (50) and
cut spacing, 508 of them on M2, spread over the smoothing band (mostly x 40
to 100 um, y 40 to 100 um) among nets of ``u_wiener``. 131 of them touch the
ECO's own nets (the zero-flag trees of the odd taps, such as
``eco1_tap9_pair_zero_2_0_y``), so the new cells sit where the rebuilt
placement leaves the router too little room; the placement of those cells
was not examined further. Run r21 corrects this reading: the router had
taken every wire out of the database before it stopped on DRT-1231, so the
second route in the same session ran against the first one's leftovers, and
the placement of the new cells was not the cause. eco1 did not finish on R2, so
its sign-off, its views and the own checks on it (among them the power check
with the loop's RVT swap) were not run, and ``views/eco1/`` stays release
1.1's.

Not run
=======

Build S2 stopped after the final stage and the release views, because eco1
did not finish on R2. The own checks were not run on R2. The slew misses and
the ECO's route need a new build (placement, and the ECO's cell placement),
which did not fit in this run.
