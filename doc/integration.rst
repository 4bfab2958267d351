=================
Integration notes
=================

The DSP places 28 ``cpr`` slices in one column, each taking two symbol times
of both polarizations from the 56-symbol equalizer vector. This document
gives what chip integration needs beyond the interface document, which
defines the ports, the ring protocol and the registers. Figures name the run
that measured them. Every timing figure that passes through the delay-line
macros rests on their typical-only view and is an estimate.

Outline and pins
================

The slice is a hard block of 168.369 by 112.972 um (CLASS BLOCK in the LEF
abstract), wide east-west. Its equalizer pins are on the west edge and its
demapper pins on the east edge, lane by lane from south to north at the same
heights, so that each lane crosses the slice on one row band and neighbouring
slices in the column do not cross their data. The ring enters and leaves on
the north edge, so the ring runs from slice to slice up the column. Signal
pins are 0.2 um long on the die edge, on the layers below.

.. list-table:: Pin map (pin centres, from the final database)
   :header-rows: 1

   * - interface
     - pins
     - edge and layer
     - position
   * - compute clock
     - ``clk``
     - west, M4
     - y = 1.596 um, the southmost west pin
   * - equalizer
     - ``eq_data[79:0]``, ``eq_valid``, ``eq_frame``
     - west, M4
     - ``eq_data[0]`` to ``[39]`` from y = 3.084 um up, ``eq_valid`` at
       56.268 um, ``eq_frame`` at 57.612 um, ``eq_data[40]`` to ``[79]`` up
       to 110.796 um, about 1.34 um apart
   * - demapper
     - ``dm_data[79:0]``, ``dm_valid``, ``dm_frame``
     - east, M4
     - the same heights as the matching equalizer pins
   * - ring input
     - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data[7:0]``
     - north, M5
     - x = 42.348 to 60.348 um, 2 um apart
   * - ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - north, M5
     - x = 62.364 and 64.332 um
   * - ring output
     - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data[7:0]``
     - north, M5
     - x = 66.348 to 84.348 um
   * - compute reset and test controls
     - ``rst_n``, ``scan_mode``, ``scan_en``
     - south, M5
     - x = 1.596, 2.604 and 4.092 um
   * - scan
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - south, M5
     - chain 8 at x = 5.580 and 7.068 um, chains 0 to 7 in pairs under the
       middle of their eighth of the core, up to x = 158.124 um
   * - supplies
     - ``VDD``, ``VSS``
     - M9 straps
     - see Power grid

Clocks
======

``clk`` is 1.069 GHz (0.935 ns) in function and 100 MHz in scan shift. Its
pin is the southmost pin of the west edge, where the spine tap of the
column lands. A buffer on the pin drives a trunk to the core centre, and a
balanced tree of 16 taps carries the clock gates, each two buffer levels
above its registers. ``ring_clk`` (250 MHz, asynchronous to ``clk``) enters
on the north edge and has a tree of its own.

.. list-table:: Clock tree of the ECO database of run r21, release 1.2 (``make check-clock``, extracted parasitics)
   :header-rows: 1

   * - corner
     - ``clk`` insertion, latest register
     - ``clk`` skew
     - ``ring_clk`` insertion
     - ``ring_clk`` skew
   * - SS (0.63 V, 100 C)
     - 307.5 ps
     - 59.4 ps
     - 232.3 ps
     - 29.7 ps
   * - FF (0.77 V, 0 C)
     - 194.4 ps
     - 39.8 ps
     - 130.5 ps
     - 18.8 ps

The mean ``clk`` arrival at the registers is 272.6 ps at SS and 171.6 ps at
FF. The ECO leaves the tree as the release database has it.

The port budgets count from the mean clock arrival at the slice's registers,
so the chip balances its spine to the slice pin with this insertion delay
taken into account.

Resets
======

``rst_n`` (south edge) and ``ring_rst_n`` (north edge) are asynchronous and
active low. Each passes a two-flop synchroniser in its own domain. Each reset
acts only while its clock runs. At power-up both clocks run while the resets
are asserted, and ``ring_rst_n`` is asserted no later than ``rst_n``. After
power-up either may be asserted alone. A compute reset must stay low for at
least 24 ``clk`` cycles (22.4 ns) and a ring reset for at least 8
``ring_clk`` cycles (32 ns), as the specification derives. The ring may be reset while the data path runs
on, and the active configuration then stays in use.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - budget in ``func``
     - what the neighbour must provide
   * - ``eq_*``
     - 420 ps input delay against ``clk``
     - the equalizer's data valid at most 420 ps after the clock edge at
       the slice's registers
   * - ``dm_*``
     - 375 ps output delay
     - the demapper captures at most 375 ps before the next edge
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns against ``ring_clk``
     - the neighbouring slice's ring register, one hop away
   * - ``scan_*``
     - static in ``func``, 3 ns in ``shift`` at 10 ns
     - the tester's scan ports through the chip's test logic

Register ring
=============

The slices form one daisy chain of 8-bit beats. Slice ``n`` of the chain is
addressed with hop count ``n``, and each slice that passes a packet on
decrements its hop count. The slice that executes a packet forwards its
header as operation done (code 0) with hop count 0, and later slices pass a
done packet unchanged, so the firmware at the end of the ring sees every
addressed packet once, with read data in place. A broadcast write reaches
every slice, which is the way to commit a new configuration to all slices at
once. Each slice delays the ring by one ``ring_clk`` cycle.

Scan
====

Nine chains replace every flip-flop except the synchroniser stages: eight on
``clk`` of 494 flops each (``scan_in[0:7]``, ``scan_out[0:7]``, one chain for
each eighth of the core from west to east) and one on ``ring_clk`` of 164
flops (``scan_in[8]``, ``scan_out[8]``). ``scan_mode`` and ``scan_en`` at 1
select shift, with both clocks at 100 MHz. SDFH flops have only an inverted
output, so every stage of a chain inverts its data (``make check-scan`` shifts
every chain). Each ``scan_out`` is driven
by a buffer next to its pin.

Power grid
==========

The slice's supply pins are its M9 straps, 1.6 um wide on a 10.8 um pitch
for each net, VDD and VSS interleaved and 1.0 um apart, running north-south
from y = 1.071 um to y = 111.789 um. M8 and M9 carry no signals inside the
slice.

The chip delivers VDD and VSS on the Pad layer, the only layer above the
slice's M9. Its Pad straps run east-west across the column and join every
M9 strap of the same net that they cross through a V9 array. The slices of
the column are identical, so the Pad mesh repeats with the slice pitch of
112.972 um. The slice is signed off with five VDD and five VSS Pad straps a
slice, 22.594 um apart for each net, VDD at y = 22.594 (i + 1/4) um and VSS
at y = 22.594 (i + 3/4) um above the slice's south edge (i = 0 to 4). These
are the feed points of the sign-off IR check. The 3% static drop of the
slice counts from these crossings to the cell rails. The drop in the Pad
mesh, the bumps and the package is the chip's share and comes on top, so the
chip sizes its mesh for what remains of its own budget after the slice's
figure below.

Each Pad strap must be at least 2.3 um wide, so that the Pad layer stays above
its 20% minimum density, and at most 9.3 um, so that neighbouring straps keep
the 2.0 um Pad spacing. The V9 arrays need a cut pitch of at least 0.114 um,
because the kit's default array puts cuts 0.046 um apart against a 0.057 um
spacing rule. VDD and VSS straps alternate on the top layer, so every Pad
strap needs bumps of its own.

The block's drop depends on how many Pad straps cross it. The table gives
estimates on the grid of run r08 with the per-instance power of run r06
(65.7 mW), and the signed-off figure for five straps. A strap on each slice boundary shared with the neighbour is the
one-row case of the sign-off IR model used up to run r07.

.. list-table::
   :header-rows: 1

   * - Pad straps a slice, each net
     - VDD drop
     - VSS drop
   * - 1, on the slice boundaries
     - 3.45%
     - 2.89%
   * - 2
     - 2.49%
     - 2.56%
   * - 5 (signed off)
     - 1.58% (sign-off, run r21)
     - 1.51% (sign-off, run r21)

Power
=====

The table gives the power of one slice on the testbench's activity at TT
(0.7 V, 25 C) with extracted parasitics, from ``make check-power`` on the ECO
database of release 1.2 (build R3 of run r21). Partial load is shown at
``WINDOW`` 16 and at ``WINDOW`` 3, the worst value. The macro figures rest on
the typical-only view and are estimates. Sign-off reads 66.7 mW for the whole
full-load window of the same database, macros included (run r21), and adds
1.2 mW a macro for the IR analysis.

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - of which clock network
     - of which leakage
     - macros
   * - full (workload)
     - 37.88 mW
     - 5.87 mW
     - 0.23 mW
     - 23.53 mW
   * - partial, ``WINDOW`` 16
     - 20.09 mW (53.04%)
     - 3.26 mW
     - 0.25 mW
     - 23.64 mW
   * - partial, ``WINDOW`` 3
     - 23.09 mW (60.96%)
     - 3.50 mW
     - 0.24 mW
     - 23.64 mW
   * - idle
     - 1.19 mW (3.14%)
     - 0.77 mW
     - 0.35 mW
     - 23.53 mW

The clock network counts the tree above and below the clock gates and the
gates. The macros read the same power at every load, because their clock
pins take ``clk`` ahead of every clock gate and the view puts its energy
(1.345 pJ) on each clock edge, so the chip budgets them at full power.

Delay-line macros
=================

Four ``fakeregfile_32x46`` macros of the kit sit in one column at about 76%
of the width, mirrored so that their pins face east. The kit ships no GDS for
them (the flow merges an empty cell), so the integrator merges the macro
layout that the chip's memory supplier delivers for this view. The kit's
Liberty view is typical only (218 ps clock-to-output, 50 ps setup and hold),
and the flow and sign-off use it at SS and FF with a 10% derate. Every macro
input carries at least 25 ps of fast-corner hold margin in the flow. The
macro clock pins hang on the register tree.

Hand-off views
==============

Release 1.2 hands off the database of ECO eco1, which changes clock-gate
enables and cell thresholds on the routed release database and leaves pins,
outline, placement and clock tree as they were. ``make views-eco1`` builds
every view from it into ``build/eco1/views/`` and commits the LEF abstract and
the Liberty models in ``views/eco1/``. ``make views`` does the same for the
release database into ``views/``, which serves only as the start of the ECO.
Sign-off compares both committed sets with a fresh build. The committed views
come from build R3 of run r21, which make built from an empty folder with the
flow inputs of commit d74743d and whose eco1 ran at commit 29ce90a. Build S3,
a second clean build in another path and environment, reproduced them byte
for byte (run r21). GDS, netlists and SPEF are built by make and not
committed. The table names the ECO's files.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``build/eco1/views/cpr.gds``
     - macros empty, see above
   * - abstract
     - ``views/eco1/cpr.lef``
     - pins on their layers, VDD and VSS on the M9 straps, M1 to M9 blocked
       over the whole outline
   * - timing, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``views/eco1/cpr_ss.lib``, ``views/eco1/cpr_ff.lib`` (late),
       ``views/eco1/cpr_ss_min.lib``, ``views/eco1/cpr_ff_min.lib`` (min)
     - ``func`` mode, extracted parasitics, one corner a session, written
       from the SDC without a driving cell; leakage at the corner
   * - netlist
     - ``build/eco1/views/cpr.v``, ``build/eco1/views/cpr_physical.v``
     - without and with tap and fill cells
   * - parasitics
     - ``build/eco1/views/cpr_ss.spef``, ``build/eco1/views/cpr_ff.spef``
     - ASAP7 has one set of extraction rules, so both are the same
       extraction
   * - constraints
     - ``build/eco1/views/cpr_func.sdc``, ``build/eco1/views/cpr_shift.sdc``
     - as signed off

Liberty models
--------------

Each corner has two models of the cell ``cpr``, written in one session. The
late model (``cpr_ss.lib``, ``cpr_ff.lib``) comes from OpenROAD's
``write_timing_model``. It holds the setup and hold checks of the timed
inputs and one clock-to-output for every output, the latest arrival at the
port. The model writer has no option for the early side, and OpenSTA takes
the early arcs of a cell from a library read with ``read_liberty -min``, so
the early arcs go into a library of their own. The min model
(``cpr_ss_min.lib``, ``cpr_ff_min.lib``, libraries ``cpr_ss_min`` and
``cpr_ff_min``) is the late model with every clock-to-output table moved by
the early minus the late arrival at its port.
Both arrivals are taken from flat timing of the block without derates at the
4 fF load of the SDC. Everything else in the min model equals the late model.

A top reads both models of every corner that it times, the late model for
max and the min model for min, for example in OpenSTA:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max views/cpr_ss.lib
   read_liberty -corner ss -min views/cpr_ss_min.lib
   read_liberty -corner ff -max views/cpr_ff.lib
   read_liberty -corner ff -min views/cpr_ff_min.lib

.. list-table:: Model that each signed-off check of the top takes
   :header-rows: 1

   * - check
     - corner
     - model
     - arcs used
   * - setup
     - SS
     - ``cpr_ss.lib``, read with ``-max``
     - input setup, late clock-to-output
   * - hold
     - SS
     - ``cpr_ss_min.lib``, read with ``-min``
     - input hold, early clock-to-output
   * - hold
     - FF
     - ``cpr_ff_min.lib``, read with ``-min``
     - input hold, early clock-to-output

``cpr_ff.lib`` serves only the max side of the FF corner, which no target
signs off. A top that reads the late model alone times hold with the late
clock-to-output and sees more hold margin at the outputs than the slice
gives. The table shows the size of that error on the release database of
run r12 (rising outputs, flat timing without derates at 4 fF).

.. list-table:: Clock-to-output from ``clk``
   :header-rows: 1

   * - port
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``scan_out[5]``
     - 436.8 ps
     - 406.9 ps
     - 257.7 ps
     - 241.7 ps
   * - ``dm_valid``
     - 331.6 ps
     - 314.5 ps
     - 197.7 ps
     - 188.4 ps
   * - ``dm_frame``
     - 342.9 ps
     - 323.4 ps
     - 202.6 ps
     - 192.0 ps
   * - ``dm_data[0]``
     - 350.0 ps
     - 332.1 ps
     - 207.7 ps
     - 198.0 ps

OpenSTA takes an arc that the min model lacks from the late model and only
warns, so both models of a corner must come from the same build. The models
carry no derates, so the top applies its own OCV.

Read-back checks
----------------

``make check-views`` reads every view back: the LEF against the database,
the Liberty models against flat timing of the block at the same corner, and
the SPEF against the netlist. The two models of a corner are read together as
a top reads them, and must agree with flat timing within 5 ps on every
input's setup and hold and every output's late and early clock-to-output. The
limit is below the 8 ps hold uncertainty, and outputs on buffered nets differ
by under 2 ps from table interpolation. The min model must also carry the
same arcs as the late model and equal it outside the clock-to-output tables,
so that each model read alone keeps the judged setup and hold checks. The
models are judged at the 4 fF load of the SDC only.

Known misses
============

- Partial load reads more than the 60% target at ``WINDOW`` 3, 5 and 7 on
  the ECO database of release 1.2 (60.96%, 60.69% and 60.24%) and at most
  59.68% at every other ``WINDOW`` (run r21). With an odd window the causal
  CORDIC runs on every edge.
- Full load of release 1.2 reads 37.88 mW, above release 1.1's 37.09 mW
  (run r21).
- The delay-line macros have a typical-only view and no layout in the kit.
