======================================
r10: power figures on the r06 database
======================================

The standard-cell power of run r06 was read again on its frozen database
(commit 69246de, ``6_final.odb`` and ``6_final.spef``) and set
against the power that sign-off measured on the same database. Sign-off read
65.7 mW in the full-load window, while ``make check-power`` read 36.9 mW of
standard-cell power at full load. Each term below was isolated in one
OpenROAD session on that database by changing one input at a time: the
activity (sign-off's counts or the check's Icarus trace), the parasitics, the
constraints and the macro Liberty view.

Full load against sign-off
==========================

.. list-table::
   :header-rows: 1

   * - term
     - mW
   * - sign-off, ``power_mw`` in the full-load window (estimate)
     - 65.687
   * - 1.2 mW added for each of the four macros (``power.macro_mw`` of the
       locked limits)
     - -4.800
   * - the macros' own Liberty power, 5.886 mW each, from the typical-only
       view (estimate)
     - -23.546
   * - sign-off's standard cells (``power/instances.tsv``)
     - 37.340
   * - macro view: the kit's ``fakeregfile_32x46`` Liberty in place of
       sign-off's edited copy, which makes the read data arc combinational
     - -0.011
   * - parasitics: ``6_final.spef`` in place of sign-off's own extraction
     - 0.000
   * - corner and libraries (both TT, 0.7 V, 25 C, the same fifteen cell
       libraries)
     - 0.000
   * - activity source: Icarus trace of the netlist in place of sign-off's
       Verilator counts, same 11,920 cycles
     - 0.000
   * - window: the first 1,500 cycles of the workload window in place of all
       11,920
     - -0.494
   * - clocks: ideal in place of propagated
     - +0.051
   * - ``make check-power`` at full load (r06)
     - 36.886

The macros explain 28.3 of the 28.8 mW. Sign-off adds the 1.2 mW that the
requirements set for the IR analysis on top of the Liberty power of each
macro, and both rest on the typical-only view. The check leaves the macros
out, as the standard-cell targets require.

The two extractions hold the same resistances and capacitances to the last
digit. Only 1,198 names differ, because sign-off writes its SPEF after
renaming the instances and nets whose names carry escaped slashes.

The check read ``constraints/cpr_func.sdc`` without the built-tree flag, so its
clocks were ideal and every clock pin saw a zero slew. That put 0.090 mW more
on the flip-flops and 0.039 mW less on the clock tree and gates than sign-off,
which defines no clock and propagates every slew.

The tree builder named the 480 buffers below the clock gates with escaped
slashes (``clkbuf_0_u_cordic_causal\/fold_clk``), and Icarus writes them with
plain ones, so ``read_vcd`` left their 960 pins without activity::

    vcd         271193
    unannotated   960

STA then propagated the simulated activity of the gate outputs to them, which
gave the same power to the last digit at full, partial and idle load. The
term is zero, but it went unchecked, because the check accepted 95% of the
pins.

The whole window costs 0.49 mW more than its first 1,500 cycles. The
difference sits in the product logic of the tentative and final derotators
(+0.53 mW), whose activity follows the angle of the estimate. The workload's
carrier turns by 0.003 rad a cycle plus a random walk, so the first 1,500
cycles see about 0.7 of a turn.

Fix
===

``scripts/power_ratio.py`` and ``scripts/power_ratio.tcl`` now read the final
database with propagated clocks and rename the escaped instances after the
parasitics are read, so every pin takes its activity from the trace. The check
stops with ``POWER ERROR`` if any pin has none. A trace with the scope of one
clock buffer removed left its two pins unannotated and was refused.

Idle, partial and full load rest on the same inputs: the zero-delay Icarus
trace of the final netlist (no glitches, as in sign-off), ``6_final.spef`` at
the typical corner, and propagated clocks. Sign-off's activity can't serve the
ratios, because sign-off simulates only the workload. Over the same window the
two agree:

.. list-table::
   :header-rows: 1

   * - full load, 11,920 cycles (mW)
     - sign-off counts
     - check's trace
   * - clock buffers
     - 4.903
     - 4.903
   * - clock gates
     - 0.216
     - 0.216
   * - flip-flops
     - 8.388
     - 8.388
   * - other cells
     - 23.821
     - 23.821
   * - standard cells
     - 37.329 (37.340 with sign-off's macro view)
     - 37.329

The check still reads 1,500 cycles of each window, because Icarus takes about
an hour for the whole workload window. It now reads each window at 500, 1,000
and 1,500 cycles in one session and judges the longest. ``--window N`` adds
partial load at other ``WINDOW`` values on cases that the script writes with
the case generator, and ``--rank`` ranks all sixteen on the RTL (below). The
figures of this record come from::

    python3 scripts/power_ratio.py --odb r06/6_final.odb --spef r06/6_final.spef --window 1 16
    python3 scripts/power_ratio.py --rank

where ``r06/`` holds the frozen database.

.. list-table::
   :header-rows: 1

   * - figure
     - check as run in r06
     - corrected check
   * - full load, 1,500 cycles
     - 36.886 mW
     - 36.835 mW
   * - partial, ``WINDOW`` 16
     - 20.022 mW, 54.3%
     - 19.998 mW, 54.3%
   * - partial, ``WINDOW`` 15 (reported)
     - 22.051 mW, 59.8%
     - 22.028 mW, 59.8%
   * - idle
     - 1.137 mW, 3.1%
     - 1.147 mW, 3.1%
   * - pins without activity from the trace
     - 960
     - 0

::

    POWER PASS: idle 3.1% of full load (at most 15%), partial 54.3% (at most 60%),
    reported WINDOW 15 59.8%, WINDOW 1 (own case) 65.3%, WINDOW 16 (own case) 53.7%,
    extracted parasitics, 3348 s

The bad case of ``make check-power-bad`` (8,000 buffers hung on ``clk``) still
ends in a failure, with every pin annotated::

    POWER FAIL: idle 24.9% of full load (at most 15%), partial 64.6% (at most 60%),
    reported WINDOW 15 68.8%, extracted parasitics, 2042 s

Settling
========

.. list-table::
   :header-rows: 1

   * - window
     - 500 cycles
     - 1,000 cycles
     - 1,500 cycles
   * - full load (mW)
     - 36.202
     - 36.682
     - 36.835
   * - partial, ``WINDOW`` 16
     - 20.006 mW, 55.3%
     - 20.048 mW, 54.7%
     - 19.998 mW, 54.3%
   * - partial, ``WINDOW`` 15
     - 22.079 mW, 61.0%
     - 22.205 mW, 60.5%
     - 22.028 mW, 59.8%
   * - idle
     - 1.149 mW, 3.2%
     - 1.147 mW, 3.1% at 685 cycles, the bench's whole idle window
     -

Partial and idle power have settled: they move by at most 0.8% between 500
and 1,500 cycles. Full load has not. It reads 36.866 mW at 3,000 cycles,
37.256 mW at 6,000 and 37.329 mW over the whole window, so the ratios fall as
the window grows. Against the whole-window full load they are 53.6%
(``WINDOW`` 16), 59.0% (``WINDOW`` 15) and 3.1% (idle). The judged ratios are
therefore pessimistic by up to 0.8 point.

``WINDOW`` at partial load
==========================

``scripts/power_ratio.py --rank`` (``make check-power-rank``) writes a partial
load case for each ``WINDOW`` from 1 to 16 from the case generator (seed 2,
the value committed ahead of the traffic) and counts the toggles of the RTL
over the same 1,500 cycles, from 100 cycles after the traffic starts. Each
register bank is the set of registers behind one clock gate.

.. list-table::
   :header-rows: 1

   * - rank
     - ``WINDOW``
     - register bit toggles a cycle
     - flops loaded a cycle
     - all RTL signal toggles a cycle
   * - 1
     - 1
     - 889.2
     - 2176.2
     - 5598.3
   * - 2
     - 2
     - 810.2
     - 2015.1
     - 5077.1
   * - 3 to 9
     - 9, 3, 11, 7, 5, 15, 13
     - 795.2 down to 789.3
     - 2191.2
     - 5145.4 to 5195.9
   * - 10 to 16
     - 10, 12, 4, 8, 14, 16, 6
     - 746.9 down to 743.4
     - 2015.1
     - 4799.5 to 4835.7

The worst value and the reference were then measured on the netlist with the
script's own cases (``--window 1 16``), over the same window (252.4 to
1,655.0 ns). ``WINDOW`` 2 was read by hand with the same settings.

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - standard cells (mW)
     - share of full load
   * - 1
     - 24.038
     - 65.3%
   * - 2
     - 21.517
     - 58.4%
   * - 16
     - 19.790
     - 53.7%

``WINDOW`` 1 is 5.3 points over the 60% target. The check judges the reset
value (16) only, and the specification measures an odd ``WINDOW`` as a
separate case.

Cause
=====

At partial load a valid block enters on alternate edges. A window of odd
length then holds its oldest valid entry on the edges between, so the running
sum subtracts it there with nothing entering, and ``u_runsum.changed`` is set
on every edge. The causal CORDIC and table follow that flag, so every stage
loads on every edge. The tentative estimate registers load only with
``eq_valid``, and the estimate that a valid block meets comes from the sum of
an edge on which a block entered. Each pass that starts on the other edges is
overwritten before any block reads it. ``WINDOW`` 1 and 2 therefore give every
valid block the same estimate, as do 15 and 16, and the RTL counts of every
bank outside the causal chain are equal within each pair. At ``WINDOW`` 1 the
sum falls to zero on the edges between, so each stage swings between a vector
and zero.

.. list-table::
   :header-rows: 1

   * - bank (gate enable)
     - flops
     - loads a cycle, ``WINDOW`` 1 / 2 / 15 / 16
     - bit toggles a cycle, ``WINDOW`` 1 / 2 / 15 / 16
   * - ``u_runsum`` sum (``load | rst``)
     - 39
     - 1.0 / 0.5 / 1.0 / 0.5
     - 19.3 / 8.2 / 14.4 / 6.4
   * - ``u_cordic_causal`` fold (``in_changed``)
     - 43
     - 1.0 / 0.5 / 1.0 / 0.5
     - 16.1 / 6.6 / 14.0 / 6.3
   * - ``u_cordic_causal`` stages 2 to 5 (``stage_changed``)
     - 240
     - 1.0 / 0.5 / 1.0 / 0.5
     - 105.4 / 41.1 / 71.9 / 34.9
   * - ``u_cordic_causal`` phase (``stage_changed[5] & stage_keep[5]``)
     - 10
     - 0.5 / 0.5 / 1.0 / 0.5
     - 1.9 / 1.9 / 1.8 / 1.1
   * - ``u_sincos_causal`` table (``in_changed``)
     - 20
     - 0.5 / 0.5 / 1.0 / 0.5
     - 4.1 / 4.1 / 3.1 / 2.0

On the netlist this costs 2.52 mW at ``WINDOW`` 1 against 2 (6.8 points):
2.32 mW in ``u_cordic_causal`` and 0.18 mW in ``u_runsum``. At ``WINDOW`` 15
against 16 in the check's partial case, whose two parts carry different data,
the causal chain draws 2.24 mW more (1.94 mW in the CORDIC, 0.09 mW in the
table and 0.21 mW in the running sum) and the block 2.03 mW more. The loads of
the running sum follow the one-add, one-subtract rule (design review finding
R1). The CORDIC, phase and table loads on the edges between serve nothing.

A window of one or two cycles holds a single block, so the estimate follows
the noise of each block. The estimate registers toggle 4.1 bits a cycle
against 1.9 at ``WINDOW`` 16, and the decisions and the smoothing path follow.
This costs 1.73 mW at ``WINDOW`` 2 against 16 (4.7 points), 0.81 mW of it in
the derotators' product logic. It comes from the data, not from the gating.

One more group toggles at every ``WINDOW``. The pre-add and product banks of
the odd smoothing taps (``u_wiener.gen_tap[k]``, k = 1, 3, 5, 7, 9) are gated
by the valid of the centre entry (``hist_valid[10]`` and ``valid[1]``), not by
that of the entries that they hold. At partial load ``h[10-k]`` and
``h[10+k]`` are both invalid for odd k, so isolation feeds zero and the 400
flops reload zero on every valid block. They hold no data change but draw
0.53 mW of clock power (1.4 points): 0.30 mW in the flops, 0.21 mW in the 50
buffers below their gates and 0.02 mW in the gates.

The RTL is frozen, so neither cause is changed here.

Not measured
============

- ``WINDOW`` 3 to 14 on the netlist (they are ranked on the RTL only), and
  ``WINDOW`` 15 only in the check's own partial case. ``WINDOW`` 2 was read
  outside the check.
- Partial windows longer than 1,500 cycles, and idle beyond the bench's
  685-cycle idle window. Full load over the whole window was read once for
  this record, not by the check.
- Glitch power, since both simulations have no cell delays, and every corner
  but TT.
- The macros' power beyond the typical-only view and the 1.2 mW allowance.
  Every figure that includes them is an estimate.
- ``check-power`` on the flow's results folder. Every run here read the frozen
  r06 database.
