==========================================
r06: first routed design and full sign-off
==========================================

The placement of r04 went through the clock tree, routing and the final stage
(commit 69246de), and ``signoff run signoff/cpr.toml --record`` judged the
result (``make final``, 8 threads). The verdict was ``SIGNOFF FAIL``: 25
checks passed, and ir, slack and electrical failed.

Clock tree
==========

The stock tree builder gave 530 ps of insertion and 194 ps of skew at the slow
corner. The port driver pulled the whole root wire (185 ps before the first
buffer), the builder added delay buffers to balance, and one leaf carried four
macro clock pins (117 fF). The tree is now built by script: a buffer on the
``clk`` pin and one at the core centre, 16 taps by quadrant carrying the 124
clock gates, the stock builder only below the gates, and ungated registers and
macro pins three matching buffers below the nearest tap. Three gates hang one
level higher than the rule of design review finding R4, because their banks
arrived more than 30 ps late.

The first final report read 208 ps of insertion with 1,001 warnings
``STA-1652 pin clk_tap_11:111 not found``: new buffers and their nets shared
names, so the SPEF reader took wire nodes for pins. The final stage now
renames such nets before extraction.

Routing
=======

Global routing had no overflow on its first pass (M2 46%, M3 28%, M4 14%).
Detailed routing on M2 to M7 went from 18,345 violations after the first pass
to none in the seventh::

    [INFO DRT-0199]   Number of violations = 2045.
    ...
    [INFO DRT-0198] Complete detail routing.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (no taps or fill)
     - 78,571
   * - cell area
     - 9,756 um2
   * - die, core
     - 168.369 x 112.972 um (19,021 um2), 166.158 x 110.700 um
   * - setup slack, worst mode and corner
     - +10.1 ps
   * - hold slack at FF
     - -1.9 ps, 4 endpoints
   * - clock insertion and skew, slow (``make check-clock``)
     - 295.9 ps and 50.3 ps
   * - clock insertion and skew, fast
     - 191.2 ps and 38.6 ps
   * - power in the full-load window (typical corner, macros included)
     - 65.7 mW
   * - static drop, VDD and VSS
     - 9.17% and 7.38%
   * - SLVT share (``make check-share``)
     - 21.0%
   * - wire length
     - 288,950 um

Every function check passed on the final netlist (bench, gate-level
simulation from random starts, coverage, mutants), as did equivalence, the
RTL comparison (35 of 13,086 points rest on 20,000 random cycles), crossings,
structure, the clocks and port-skew items, constraints and exceptions, routing,
DRC and LVS. The DRC deck ran on 41 of the die's 204 windows, and 14,398
markers in 15 rules that stock blocks also break were not judged. LVS traced
metal and vias to the cell pins, since the kit has no LVS deck.

Three checks failed:

- ``ir``: the M9 straps are fed only where they meet the north and south
  edges, where the chip mesh joins them. Each 1.6 um strap carries its
  column's current over 55 um of thin M9, and the worst drop sits at the
  macro column (64.2 mV on VDD at x = 130.7 um). Meeting 3% needs wider or
  denser M8 and M9 straps, which is a floorplan change and a full rebuild.
- ``slack``: hold at FF misses by 1.9 ps on four data pins of the
  ``gen_ram[2]`` macro. That write bank's gate was raised one tap level and
  its registers clock 42 ps ahead of the macro, against the macro's 50 ps of
  hold.
- ``electrical``: the nine ``scan_out`` ports are driven straight by the last
  flop of each chain, with no buffer.

The project's own checks on the same database all passed: the scan shift
through all nine chains, the shares (21.0% SLVT, 99.5% of flops gated), the
clock insertion and skew at both corners in both modes, the four-state reset
simulation of the final netlist, and the standard-cell power ratios with
extracted parasitics at the typical corner:

.. list-table::
   :header-rows: 1

   * - load
     - standard-cell power (mW)
     - share of full load
     - limit
   * - full
     - 36.886
     -
     -
   * - partial, ``WINDOW`` 16
     - 20.022
     - 54.3%
     - 60%
   * - partial, ``WINDOW`` 15 (reported)
     - 22.051
     - 59.8%
     - 60%
   * - idle
     - 1.137
     - 3.1%
     - 15%

Each power window is cut to its first 1,500 cycles, because Icarus traces
about three full-load cycles a second.

The hold miss and the scan outputs are for an ECO on the routed database. All three are listed in
``signoff/pending`` with these figures.
