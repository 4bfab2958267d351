======================================================
r16: the rebuild repeats, and the release meets setup
======================================================

Run r14 left open why runs r12 and A (a clean build of commit 91927a8) routed
one database differently. This record finds the cause in the database itself,
shows two clean builds giving the same route, adds a setup swap to the final
stage, and compares three clean builds stage by stage and their views.

Builds
======

.. list-table::
   :header-rows: 1

   * - build
     - checkout
     - built
   * - r12
     - commit f3f3358, global placement at eight threads
     - run r12, to GDS
   * - A
     - clean checkout of commit 91927a8 in an empty folder, global placement
       on one thread
     - run r14, to GDS
   * - B
     - a second clean checkout of 91927a8 in an empty folder
     - run r14 to the clock tree and global route; global and detailed route
       in this run
   * - C
     - clean checkout of commit fe62221 in an empty folder
     - this run, every stage
   * - D
     - clean checkout of commit 8d8ad8a (the flow inputs of fe62221) in an
       empty folder
     - this run, every stage, after the records of B and C were written

Every build ran on this machine at the flow's eight threads. Between 91927a8
and fe62221 the only input of the stages up to the route that changed is
``mk/flow.mk``, in the final stage's recipe and a comment, so its stage keys
changed. For B's final stage, ECO and views, a fresh clone of fe62221 took
B's build folder, and B's stamps up to the route were renamed to the new keys
by hand; nothing of B's was built twice.

Where r12 parted
================

Run r14 compared stages by the DEF that OpenROAD writes, and found r12 and A
equal up to the global route while their detailed routes differed from the
first pass (18,420 against 18,605 violations). A dump of each database's net
and instance tables in their own order (number, name, master, location,
orientation) and of every net's route guides in stored order, made here,
shows where they differ:

.. list-table::
   :header-rows: 1

   * - database
     - ``.odb`` bytes, r12 against A
     - tables and guides, r12 against A
   * - ``3_2_place_iop`` (before global placement)
     - identical
     - identical
   * - ``3_3_place_gp`` (global placement)
     - 608 bytes differ
     - identical: every net and instance with the same number, name, master,
       location and orientation
   * - ``3_4_place_resized`` (resize after placement)
     - differ
     - the 18 buffer nets that the resize step adds (``net8074`` to
       ``net8091``) have other numbers
   * - ``5_1_grt``
     - differ
     - the same 18 nets, and the clock trunk nets around them, stand
       elsewhere in the net table, with the same guides

Placement at eight threads (r12) and at one (A) give the same cells in the
same places, but the database's bookkeeping differs: the bytes that differ
hold object numbers, which fits the free lists that the placer's deleted
trial objects leave behind (not decoded further). The resize step then hands
out other numbers to its new nets. The detailed router takes nets in table
order, so it starts from another order and ends with another route. Run r14's
comparison could not see this, because OpenROAD's DEF writer lists nets by
name, whatever their order in the table.

So global placement on one thread, which commit 2a043b7 made and run r14
called harmless but not needed, is what makes the later stages repeat. The
comment in ``mk/flow.mk`` now says so.

Two clean builds
================

.. list-table::
   :header-rows: 1

   * - database
     - A against B
     - C against A
   * - ``1_synth`` to ``4_cts``
     - ``.odb`` identical byte for byte
     - ``.odb`` identical byte for byte
   * - ``5_1_grt``
     - 420,273 bytes differ within 1.9 MB of the file; every net and
       instance in the same order, every guide the same and in the same
       order, global-route capacity and usage the same on a sample of the
       grid (the bytes were not decoded)
     - bytes differ (C's file is 44 bytes longer); every guide the same and
       in the same order (``route.guide`` identical as well)
   * - ``5_2_route``, ``5_route``
     - DEF identical (1,683,321 lines), ``5_route.odb`` identical byte for
       byte; the detailed router reported the same violations after each pass
       (18,605, 1,994, 1,121, 21, 3, 3, 0)
     - ``5_2_route.odb`` and ``5_route.odb`` identical byte for byte, the
       same violations after each pass

The detailed router repeats: from databases with the same content in the same
order it writes the same route, byte for byte, at eight threads. The global
route database's differing bytes did not reach the route.

Setup swap in the final stage
=============================

With a route that repeats, the release database of every build is A's, and
sign-off of A's release database failed setup at SS by 3.26 ps (run r15) on
one weight multiplier path. The final stage now extracts the routed database
(``flow/final_extract.tcl``) and, in a session of its own on the database as
routed, swaps the cells of every path under 8 ps of setup slack at the slow
corner for their SLVT twins (``flow/final_timing.tcl``), up to three rounds.
The Vt flavours share footprint and pins, so no wire changes. Cells that drive
a clock net and clock gates keep their masters. The stage then reports,
extracts and streams as before. The swap was tried first on a copy of A's
routed database, then ran in builds C and B:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS before / after (flow, extracted)
     - hold WNS at FF
     - cells swapped
   * - copy of A's route
     - -3.26 / +10.85 ps
     - +8.91 ps, unchanged
     - 3
   * - C, B
     - -3.26 / +10.85 ps
     - +8.91 ps, unchanged
     - 3: ``u_cfg_xfer/active_weights[73]`` (launch flip-flop) and
       ``u_wiener/gen_tap[9].tap_product_q[22]`` (capture flip-flop),
       SDFHx1 from LVT to SLVT, and the inverter ``u_cfg_xfer/_432_`` from
       RVT to SLVT

The flow's setup figure before the swap equals sign-off's on A (-3.26 ps).

Final databases and views of B and C
====================================

.. list-table::
   :header-rows: 1

   * - result
     - B against C
   * - ``6_1_fill.odb``, ``6_final.odb``
     - identical byte for byte
   * - ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``views/cpr.lef``, ``cpr_ss.lib``, ``cpr_ff.lib``, ``cpr_ss_min.lib``,
       ``cpr_ff_min.lib``, ``cpr.v``, ``cpr_physical.v``
     - identical byte for byte
   * - ``cpr.gds``
     - the same 10,520,641 records; only the dates in the library and
       structure headers differ

ECO eco1 and its views
======================

ECO eco1 ran on C's and on B's release database with the committed scripts.
On C it swapped 21,385 SLVT cells with 100 ps of setup slack for LVT, added
156 cells, left 578 touched nets for the router, which ended clean after five
passes (1,327, 61, 52, 6, 0 violations), and read +8.43 ps setup at SS and
+8.87 ps hold at FF on the extracted wires. Its own setup swap found no path
under 8 ps and changed nothing. B gave the same log figures.

.. list-table::
   :header-rows: 1

   * - result
     - B against C
   * - ECO ``6_final.odb``
     - bytes differ; DEF identical (1,757,666 lines), and the net and instance
       tables the same in the same order (the differing bytes lie in the wire
       records of the rerouted nets; not decoded further)
   * - ECO ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``views/eco1/``: LEF, Liberty SS and FF, late and min, netlists
     - identical byte for byte
   * - ECO ``6_final.gds``
     - the same 10,559,471 records; only header dates differ
   * - patched RTL synthesized (``files.synth``)
     - identical

The committed views (``views/`` and ``views/eco1/``) were copied from build
C by ``make views views-eco1``. Against those of run r15 they differ only in
``cell_leakage_power``; every timing arc is the same.

Sign-off
========

On build C, in a checkout of the commit that carries its views:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/cpr.toml --record``
     - ``SIGNOFF PASS cpr: 29 passed``; setup +10.85 ps (SS, func), hold
       +8.91 ps (FF), IR drop 1.575% VDD and 1.514% VSS, 79,188 cells,
       9,814.5 um2, ``rebuilt`` 0 entries differ
   * - ``signoff run signoff/cpr_eco1.toml --record``
     - ``SIGNOFF PASS cpr_eco1: 30 passed``; setup +8.43 ps, hold +8.87 ps,
       IR drop 1.575% and 1.513%, 79,344 cells, 9,830.6 um2; frozen ports,
       pins, pin order, outline, placement and clock tree unchanged, 156
       cells added, 2,408 resized, 903 nets rerouted
   * - ``signoff run signoff/cpr.toml --release``
     - ``SIGNOFF PASS cpr: 30 passed``
   * - ``signoff run signoff/cpr_eco1.toml --release``
     - ``SIGNOFF PASS cpr_eco1: 31 passed``

Against release 1.0 (run r12: setup +2.5 ps, hold +8.2 ps at sign-off), the
ECO database reads +8.43 ps and +8.87 ps. Against its own start, the release
database of this build (+10.85 ps and +8.91 ps), the ECO spent 2.4 ps of setup
and 0.04 ps of hold.

Own checks on the ECO database
==============================

``make -k own-checks-eco1 CHECK_JOBS=6`` on build C (1,462 s for the power
check): floorplan, clock-gate enables (frozen and eco1 rules, 12 runs each),
the formal check of the changed modules, the four-state reset simulation,
clock, scan, share and the views read-back pass; the power check fails at
``WINDOW`` 3 as in run r15.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - ``clk`` insertion 302.0 ps and skew 52.1 ps at SS, 188.8 and 32.0 ps
       at FF; ``ring_clk`` 246.2 and 38.1 ps at SS, 140.4 and 26.1 ps at FF
   * - ``check-share``
     - SLVT 18.9% of 79,344 cells (LVT 21,054, RVT 43,258, SLVT 15,032),
       99.5% of flip-flops gated
   * - ``check-scan``
     - 9 chains, 4,116 flip-flops shifted and checked
   * - ``check-views``
     - LEF, Liberty SS and FF (late and min, 776 arcs within 5 ps at 208
       ports) and SPEF pass
   * - ``check-power`` (TT, extracted parasitics)
     - full load 37.085 mW, idle 3.09%, partial load 52.36% (``WINDOW`` 16)
       to 57.75% (``WINDOW`` 1), 59.93% at 5, and 60.17% at 3 against 60%:
       FAIL, the figures of run r15 to the last digit shown

The power figures equal run r15's because the final stage's three SLVT cells
and the ECO's threshold swaps on the two databases differ in leakage only,
by less than the last digit shown.

A second build of the release commit
====================================

Build D repeats C from an empty folder with a clean checkout of commit
8d8ad8a, whose flow inputs are those of fe62221, so that the views are
reproduced by a build of the commit that carries them without renamed stamps.

.. list-table::
   :header-rows: 1

   * - result
     - D against C
   * - ``1_synth`` to ``4_cts``, ``5_2_route``, ``5_route``, ``6_1_fill``,
       ``6_final`` (``.odb``)
     - identical byte for byte; the detailed router reported the same
       violations after each pass
   * - ``5_1_grt.odb``
     - bytes differ, as between A, B and C
   * - ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``views/``: LEF, Liberty SS and FF, late and min, netlists
     - identical byte for byte to C's and to the committed views
   * - ECO ``6_final.odb``
     - bytes differ; DEF identical, as between B and C
   * - ECO ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``views/eco1/``: LEF, Liberty SS and FF, late and min, netlists
     - identical byte for byte to C's and to the committed views

D's ECO read +8.43 ps setup and +8.87 ps hold on its extracted wires, as C's
did.

What is open
============

- Partial load at ``WINDOW`` 3 (60.17%), in the pending list after three
  attempts (run r15).
- The bytes of the global route database and of the ECO database differ
  between builds where their content does not; what those bytes hold was not
  decoded. Nothing built from them differs.
- Build B's final stage, ECO and views ran from a fresh clone of fe62221 on
  B's build folder, with its stamps up to the route renamed by hand (see
  Builds). Build D is the second build from an empty folder.
