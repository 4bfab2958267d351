=========================================
r08: closure rebuild and second sign-off
=========================================

The RTL of the freeze (commit 69246de) went through the whole flow again
with every fix for the misses of run r06 in the flow's own stages, at eight
threads (``make final``). Sign-off judged the final database, and the
project's own checks ran on it. The changes of the flow were:

- the outline as fixed coordinates in ``flow/config.mk`` (die 168.369 x
  112.972 um, core 166.158 x 110.700 um), held by ``make check-floorplan``;
- a power grid sized from the breakdown of r06's drop and the feed from the
  chip's Pad straps (below);
- the delay-line RAM registers placed beside their macro pins (210 registers
  moved after global placement, 40 buffers of the old wires removed);
- no clock gate raised a tap level: the one gate whose bank the tree builder
  gave a third level (``u_cfg_xfer/u_cg_active``, 102 registers across the
  die) got a two-level tree of its own, and the one gate still late by more
  than 30 ps got a tap buffer of its own beside it;
- 25 ps of fast-corner hold margin on every macro input before routing (164
  delay buffers, 129 and then 35 pins);
- a buffer on each ``scan_out`` port when the chains are stitched.

The first routed database had the nine scan-output buffers outside the supply
nets, because ``global_connect`` passes over cells marked dont_touch, and
sign-off failed grid and ir on them. Stitching now connects the supplies
before it marks the buffers. The figures below come from the routed
database of r08 with that connection made (``global_connect`` alone, no
geometry changed), and the flow was run again from placement with the
corrected stitching (see the end of this record).

Routing
=======

Global routing had no overflow (M2 46.3%, M3 28.6%, M4 14.0%, M5 2.3%, M6
6.7%, M7 0.01%). The M7 straps of the grid took 17% of the M7 resources
(275,178 against 329,938 in r06). Setup at global route read -17.4 ps and
hold +10.0 ps. Detailed routing went from 18,303 violations after the first
pass and 2,116 after the second to none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The first attempt was ended by the kernel out of memory in its second pass
(24 GB for the router at eight threads beside a 23 GB ECO trial); the route
ran again alone.

Static IR drop
==============

Cause
-----

The drop of run r06 was split into its parts by solving the sign-off IR
model of r06 (same database, per-instance power and sheet resistances) again
with the resistance of one layer after another set to almost zero, from M9
down to M1. Each step's fall in drop is the part of the layer that was
zeroed, and the parts add up to the total. The worst VDD point is the macro
``gen_ram[3]`` (x = 130.7 um, y = 97.1 um), the worst VSS point the macro
``gen_ram[1]``, and the loop-core point is the worst pin in x = 42 to 67 um,
y = 30 to 80 um.

.. list-table:: Drop of run r06 in mV, M9 fed at the north and south edges
   :header-rows: 1

   * - part
     - VDD, macro column
     - VDD, loop core
     - VSS, macro column
     - VSS, loop core
   * - M9
     - 32.1
     - 25.9
     - 32.1
     - 20.6
   * - V8
     - 0.3
     - 0.1
     - 0.3
     - 0.1
   * - M8
     - 3.4
     - 1.2
     - 1.6
     - 0.5
   * - V7
     - 1.5
     - 0.4
     - 1.1
     - 0.3
   * - M7
     - 12.2
     - 2.0
     - 4.9
     - 1.7
   * - V6
     - 0.8
     - 0.2
     - 0.9
     - 0.1
   * - M6
     - 7.3
     - 1.8
     - 3.5
     - 0.7
   * - V5
     - 0.9
     - 0.1
     - 0.9
     - 0.1
   * - M5
     - 2.6
     - 0.4
     - 2.5
     - 0.3
   * - V4 (macro rails to M5)
     - 3.2
     - 0.2
     - 2.7
     - 0.1
   * - V2, V3 (M2 to M5 stack)
     - 0.0
     - 0.4
     - 0.0
     - 0.2
   * - M2, V1, M1
     - 0.0
     - 0.9
     - 0.0
     - 0.2
   * - rest (M4 rails of the macro)
     - 0.0
     - 0.0
     - 1.1
     - 0.0
   * - total
     - 64.2 (9.17%)
     - 33.5
     - 51.7 (7.38%)
     - 24.9

Half of the drop lies along the M9 straps, which carried the current of a
21.6 um wide column over up to 55 um from an edge. The sparse M7 straps (one
pair every 21.6 um) come next at the macro column, then M6, and the macro's
own supply path (V4 onto its M4 rails and the macro grid's M5) adds about
6 mV there.

Feed model
----------

Up to run r07 each M9 strap was fed only where it meets the block's north and
south edges. The slices of the DSP stand in one column and every slice's
north and south neighbours are other slices, which draw the same current. A
feed at the slice edges therefore means chip Pad straps laid along every
slice boundary, one row of each net a slice, shared with the neighbour. The
chip delivers power on the Pad layer in any case, since it is the only layer
above the block's M9 pins, and it is free to cross the column with Pad
straps at any pitch that repeats with the slice. The integration notes now
ask for five VDD and five VSS Pad straps a slice (22.594 um apart for each
net), and the IR check feeds the block at the 155 crossings of those straps
with its M9 straps. The block's 3% counts from those crossings, and the drop
in the Pad mesh and the bumps is the chip's. The edge feed is kept as a
second reading below.

Grid
----

M8 and M9 carry only power, and M7 carried no signal wire in r06 (global
route usage 0.00%, M6 5.0%, M5 1.9%). The grid was changed where the
breakdown put the drop:

.. list-table::
   :header-rows: 1

   * - layer
     - r06
     - r08
   * - M9
     - 1.6 um, 21.6 um pitch
     - 1.6 um, 10.8 um pitch, 0.02 um further west
   * - M8
     - 1.6 um, 21.6 um pitch
     - 1.6 um, 5.4 um pitch
   * - M7
     - 0.544 um, 21.6 um pitch
     - 0.544 um, 5.4 um pitch (about 22 of every 84 M7 tracks)
   * - M5 over the macros
     - 0.12 um, 2.16 um pitch
     - 0.12 um, 1.08 um pitch
   * - M1, M2, M5, M6 of the core
     - unchanged
     - unchanged

Every crossing carries a via array at the cut pitches that passed the DRC
deck in r06 (0.078 um on V6, 0.114 um on V7 and V8).

Estimates before the rebuild
----------------------------

The grid was rebuilt on the routed r06 database and solved with r06's
per-instance power (65.7 mW), sign-off's resistances and its solver. These
are estimates: the cells, their power and the macro view are those of r06.

.. list-table::
   :header-rows: 1

   * - grid
     - feed
     - VDD
     - VSS
   * - r06
     - slice edges
     - 9.20%
     - 9.52% (sign-off read 7.38% with its own edge points)
   * - r06
     - Pad, 5 rows a slice
     - 6.39%
     - 4.30%
   * - M7 5.4, M8 and M9 10.8 um pitch
     - Pad, 5 rows
     - 2.33%
     - 2.40%
   * - M7 and M8 5.4, M9 10.8 um pitch
     - Pad, 5 rows
     - 1.86%
     - 1.82%
   * - r08 grid (also macro M5 at 1.08 um)
     - Pad, 5 rows
     - 1.57%
     - 1.51%
   * - r08 grid
     - Pad, 2 rows
     - 2.49%
     - 2.56%
   * - r08 grid
     - slice edges
     - 3.45%
     - 2.89%

On the r08 grid the worst point is still a macro (11.0 mV VDD): M9 2.1,
M6 1.7, V4 1.7, M5 1.5, M4 rails 1.2, M7 1.0 mV, the rest under 0.5 mV each.
In the loop core the drop is 3.7 mV, of which M2 1.1 and M9 0.6 mV.

On the placed database of r08 (``3_place.odb``), the same solver with r06's
per-instance power mapped by instance name read 1.56% VDD and 1.50% VSS with
the Pad feed (3.27% and 2.77% with the edge feed). The names of r08's
placement carry 57.4 mW of r06's 65.7 mW, because the clock tree and the
repair buffers are not there yet, so scaled to the full power the estimate is
about 1.8% and 1.7%. Sign-off cannot read the drop before routing, since its
extraction needs routed nets.

Final drop (sign-off, Pad feed, 66.1 mW): VDD 1.58% (11.0 mV at the macro
``gen_ram[1]``), VSS 1.51% (10.6 mV at ``gen_ram[3]``), against the estimates
of 1.57% and 1.51% on r06's power and about 1.8% and 1.7% on the placement.
``runs/ir_map.png`` (``make ir-map``) shows the worse rail at every pin.

Hold at the macros and the clock tree
=====================================

With the write registers beside the macros and no gate raised, hold at FF is
+8.8 ps in both modes at the worst endpoint of the block, and every macro
input is above it. ``make check-clock`` on the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``ring_clk`` insertion
     - ``ring_clk`` skew
   * - SS, both modes
     - 301.0 ps
     - 51.3 ps
     - 242.6 ps
     - 37.9 ps
   * - FF, both modes
     - 188.6 ps
     - 32.0 ps
     - 138.8 ps
     - 26.0 ps

Sign-off
========

``signoff run signoff/cpr.toml`` on the final database with the supply
connection made: ``SIGNOFF PASS cpr: 30 passed`` (frozen, antenna, levels and
faults not applicable). The hand-off views were built from it and
``make check-views`` passed (LEF, Liberty at SS and FF within 5 ps on 574
arcs, SPEF).

.. list-table::
   :header-rows: 1

   * - class
     - r06
     - r08
   * - setup, func SS / TT / FF
     - +10.1 ps at SS
     - +3.5 / +247.8 / +300.9 ps
   * - hold, func SS / TT / FF
     - -1.9 ps at FF
     - +28.2 / +15.7 / +8.8 ps
   * - setup, shift SS
     - met
     - +6.72 ns
   * - hold, shift SS / TT / FF
     - -1.9 ps at FF
     - +28.2 / +15.7 / +8.8 ps
   * - static IR drop, VDD / VSS
     - 9.17% / 7.38% (edge feed)
     - 1.58% / 1.51% (Pad feed)
   * - port buffers
     - 9 scan outputs unbuffered
     - none missing
   * - clock insertion and skew, SS
     - 295.9 ps, 50.3 ps
     - 301.0 ps, 51.3 ps
   * - SLVT share (``make check-share``)
     - 21.0%
     - 22.0%
   * - gated flip-flops
     - 99.5%
     - 99.5%
   * - standard cells, cell area
     - 78,571, 9,756 um2
     - 79,188, 9,815 um2
   * - power in the full-load window (sign-off, TT, macros included)
     - 65.7 mW
     - 66.1 mW
   * - idle / partial at WINDOW 16 / 15 / 1 (``make check-power``)
     - 3.1% / 54.3% / 59.8% / not read
     - 3.2% / 54.3% / 59.7% / 65.1%
   * - routing, DRC (41 of 204 windows), LVS
     - clean
     - clean

The own checks on the final database: floorplan, clock, share, scan shift
(9 chains, 4,116 flops), four-state reset and views pass; ``make check-power``
fails at WINDOW 1 (65.1% against 60%), whose causes run r10 names and which
stands in ``signoff/pending``. ``make check-gating`` passes on the RTL.

What was not finished
=====================

The flow was started again from placement with the corrected scan stitching,
so that every stage comes from the committed scripts. That run had not
reached the final stage when this record was written, so the figures above
rest on r08's routed database with ``global_connect`` applied to it, and the
release rebuild from a clean checkout was not run.
