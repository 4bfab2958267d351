=================================================
r19: why partial load at WINDOW 3 reads 60.17%
=================================================

This run looks for the cause of the ``WINDOW`` 3 miss on the ECO database of
build C (run r16) before any layout change, and measures what each candidate
fix can save. No file of the design or the flow changed. Power is read at TT
with the extracted parasitics on the traces of the power check itself, setup
slack at SS and hold at FF on the same SPEF with ``constraints/cpr_func.sdc``.

Runs
====

The power check was run again at ``WINDOW`` 3, where ``eco1/`` holds the ECO
results of build C::

    python3 scripts/power_ratio.py --odb eco1/6_final.odb --spef eco1/6_final.spef --window 3 --jobs 4

    POWER FAIL: full load 37.085 mW, idle 3.09% (at most 15%), partial 60.17% to 60.17% at WINDOW 3,
    52.91% and 58.36% in the testbench run at WINDOW 16 and 15 (at most 60%, over at WINDOW 3), extracted
    parasitics, 681 s

The check removes its traces once it has read them, so the full-load, the
``WINDOW`` 3 and the testbench's ``WINDOW`` 16 traces (1,500 cycles each)
were kept as hard links while it ran. ``scripts/power_cause.tcl`` then read
the database in three sessions, one for each corner::

    export CHECK_ODB=eco1/6_final.odb CHECK_SPEF=eco1/6_final.spef CHECK_SDC=constraints/cpr_func.sdc CHECK_OUT=out
    CHECK_STEP=slack openroad -no_init -no_splash -threads 1 -exit scripts/power_cause.tcl
    CHECK_STEP=hold openroad -no_init -no_splash -threads 1 -exit scripts/power_cause.tcl
    CHECK_STEP=power CHECK_LOADS="full=full.vcd W3=w3.vcd W16=w16.vcd" openroad -no_init -no_splash -threads 1 -exit scripts/power_cause.tcl

The slack step writes the timing-clean swap sets that the other two read, so
it runs first. The power step adds up to the check's figures to the last digit
(37.085, 22.313 and 19.621 mW). Every what-if below swaps masters in memory
and measures the swap, and nothing is written back.

A saving of ``s3`` at ``WINDOW`` 3 and ``sf`` at full load meets the target
when ``(22.313 - s3) / (37.085 - sf) <= 0.60``, that is when the margin
``m = s3 - 0.6 sf`` reaches 0.062 mW. A saving that is equal at every load
must therefore reach 0.155 mW, and one at partial load alone 0.062 mW. A
saving that shrinks with the load as the rest of the block does (to about
half at partial load) moves the ratio the wrong way.

Cause
=====

The causal loop (running sum, causal CORDIC with its phase register, and the
cos/sin table) is the only part of the block that works harder at ``WINDOW``
3 than the load asks. With an odd window a block leaves the running sum on
the edges between the entries, so its eight gates open on every edge, as
the Power section of the specification plans. The other gates follow the
load, apart from the flag gates, which open on every edge at every load.

.. list-table:: Gates on ``clk`` by enable, openings and flip-flops clocked a cycle
   :header-rows: 1

   * - enable
     - gates
     - flip-flops
     - openings, full / W3 / W16
     - flip-flops clocked, full / W3 / W16
   * - valid of the block held
     - 77
     - 2,508
     - 77 / 38.5 / 38.5
     - 2,508 / 1,254 / 1,254
   * - smoothing pair and product banks
     - 22
     - 878
     - 22 / 6.0 / 6.0
     - 878 / 240 / 240
   * - causal loop (``u_runsum.u_cg_sum``, causal fold, four stages, phase,
       table)
     - 8
     - 335
     - 8 / 8 / 4
     - 335 / 335 / 168
   * - valid and changed flags
     - 14
     - 100
     - 14 / 14 / 14
     - 100 / 100 / 100
   * - configuration transfer
     - 3
     - 126
     - 0.6 / 0.6 / 0.6
     - 2 / 2 / 2
   * - all
     - 124
     - 3,947
     - 121.6 / 67.1 / 63.1
     - 3,823 / 1,930 / 1,763

W16 is the testbench's partial run at ``WINDOW`` 16, where the loop runs on
alternate edges. At ``WINDOW`` 3 the loop draws 5.04 mW, which is 114% of its
4.42 mW at full load and 2.40 mW more than at W16. Had it drawn its full-load
power, partial load would read 21.70 mW, 58.5%.

The window alternates between one and two valid blocks, so the causal sum
alternates between ``c(n)`` and ``c(n) + c(n-2)``, while at full load two
consecutive sums over 16 blocks differ by one block in sixteen. The table
below tests whether this swing makes each pass toggle more bits. It does,
downstream of the running sum. The sum register itself toggles 9% more bits
a load (13.9 against 12.7) and its adder spends 4% less a pass, because at
full load both of its operands change on every edge too. From the octant
fold on, the CORDIC registers toggle 8 to 28% more bits a pass and the logic
spends 9 to 19% more, the phase register 56% more bits and the table
register 88% more. The estimate registers at the four
tentative derotators, which load only with ``eq_valid``, toggle 19.7 bits a
load against 9.6 at full load, and the multiplier logic behind them spends
13% more a load (4,782 against 4,227 fJ).

.. list-table:: Causal chain by stage
   :header-rows: 1

   * - stage
     - flip-flops, logic cells
     - mW, full / W3 / W16
     - Q bits toggled a load, full / W3 / W16
     - logic fJ a load, full / W3 / W16
   * - running sum
     - 39, 1,677
     - 0.762 / 0.736 / 0.526
     - 12.7 / 13.9 / 12.7
     - 587 / 561 / 851
   * - octant fold
     - 43, 311
     - 0.245 / 0.260 / 0.125
     - 12.5 / 13.9 / 12.7
     - 94 / 103 / 94
   * - stage 2
     - 51, 1,454
     - 0.625 / 0.673 / 0.318
     - 13.4 / 14.5 / 13.7
     - 426 / 466 / 430
   * - stage 3
     - 60, 2,194
     - 0.854 / 0.939 / 0.442
     - 13.9 / 16.5 / 14.7
     - 572 / 643 / 589
   * - stage 4
     - 60, 2,125
     - 0.832 / 0.963 / 0.442
     - 16.2 / 20.7 / 17.7
     - 544 / 649 / 580
   * - stage 5
     - 52, 1,994
     - 0.772 / 0.891 / 0.422
     - 15.9 / 18.4 / 16.6
     - 570 / 674 / 628
   * - phase
     - 10, 299
     - 0.107 / 0.121 / 0.056
     - 1.6 / 2.5 / 1.8
     - 61 / 71 / 62
   * - changed flags, load and leave logic
     - 7, 130
     - 0.034 / 0.171 / 0.194
     - 0 / 0 / 7.0 a cycle
     - 0 / 128 / 135
   * - cos/sin table
     - 20, 696
     - 0.193 / 0.287 / 0.115
     - 2.4 / 4.5 / 3.4
     - 127 / 211 / 157
   * - loop, the rows above
     - 342, 10,880
     - 4.424 / 5.041 / 2.639
     -
     -
   * - estimate registers, four derotators
     - 80, 29
     - 0.237 / 0.154 / 0.131
     - 9.6 / 19.7 / 13.7
     - 7 / 28 / 10
   * - products, four derotators
     - 304, 11,220
     - 5.682 / 3.175 / 3.046
     - 142.8 / 148.2 / 147.7
     - 4,227 / 4,782 / 4,541

Each stage's power holds its flip-flops, the logic cone ahead of their ``D``
pins, and its gate with the two buffer levels and dummy loads below it. The
loop runs at one load an edge at full load and at ``WINDOW`` 3, and at half
that at W16. The estimate and product stages run at half rate at both partial
loads. The changed flags hold at 1 on every edge at full load and at
``WINDOW`` 3, but the load and leave-select logic of the running sum ahead of
them switches on every edge at partial load.

Two parts of the 60.17% cannot be removed by a physical change. The loop
runs on every edge (2.40 mW against W16), and the swing costs 0.62 mW in the
loop over its full-load power and 0.37 mW in the estimate and product stages
over half their full-load power, about 1.0 mW or 2.7 points together. A
physical fix must therefore take power that draws as much at ``WINDOW`` 3 as
at full load, such as the clock above the gates and the loop's own gates and
leaf trees, which the numbers below measure.

Clock network
=============

.. list-table:: ``clk`` by level (power is internal + switching + leakage)
   :header-rows: 1

   * - level
     - cells (dummy loads)
     - wire, pins (fF)
     - full (mW)
     - W3 (mW)
   * - trunk, pin buffer to the root at the core centre
     - 1
     - 12.5, 2.4
     - 0.016
     - 0.016
   * - tree, root and four quadrant buffers to the taps
     - 5
     - 60.8, 51.2
     - 0.102
     - 0.102
   * - tap to gate, sixteen taps and one own tap
     - 17
     - 211.2, 285.8
     - 0.366
     - 0.366
   * - gates (ICG)
     - 124
     - 21.6, 110.5
     - 0.214
     - 0.209
   * - below the gates, two buffer levels
     - 847 (281)
     - 1,338.4, 2,916.4
     - 4.865 (0.442 in dummy loads)
     - 2.544 (0.221)
   * - matching chains of ungated registers and macros
     - 21
     - 5.0, 220.7
     - 0.181
     - 0.181
   * - flip-flop clock pins (``ring_clk`` included), internal power with
       the data pins held
     - 4,130
     -
     - 4.654
     - 2.355

Above the gates, the clock costs 0.665 mW on ``clk`` at every load (the
check's 0.695 mW includes ``ring_clk``). The trunk and the tree to the taps
take only 0.118 mW of it, so even a trunk and tree that drew nothing at all
would give ``m`` = 0.047 mW. The largest term is the tap nets, whose wire
(211 fF, 0.110 mW) runs on every edge.

.. list-table:: Tap nets at ``WINDOW`` 3 (gate distances are Manhattan, from the tap buffer to the gate's clock pin)
   :header-rows: 1

   * - tap
     - gates + chains
     - routed (um)
     - wire (fF)
     - farthest gate (um)
     - mean openings
   * - ``clk_tap_0``, ``1``, ``2``, ``3``
     - 7+1, 8, 8, 8
     - 113.6, 83.0, 135.3, 160.8
     - 14.3, 10.4, 18.6, 19.7
     - 38.7, 31.7, 60.7, 93.5
     - 0.50, 0.56, 0.94, 0.50
   * - ``clk_tap_4``, ``5``, ``6``, ``7``
     - 7, 7+1, 8, 8
     - 64.9, 95.3, 53.0, 50.1
     - 8.5, 13.6, 8.5, 8.7
     - 29.9, 42.5, 18.4, 20.3
     - 0.50, 0.51, 0.63, 0.44
   * - ``clk_tap_8``, ``9``, ``10``, ``11``
     - 7+1, 8, 8+2, 8
     - 160.4, 62.9, 92.8, 73.3
     - 21.2, 7.7, 11.2, 9.0
     - 62.0, 28.4, 28.8, 27.7
     - 0.50, 0.44, 0.56, 0.63
   * - ``clk_tap_12``, ``13``, ``14``, ``15``
     - 7, 8, 8+1, 8+1
     - 90.5, 90.9, 122.5, 90.8
     - 13.7, 13.9, 17.8, 14.4
     - 38.2, 45.2, 47.9, 42.7
     - 0.50, 0.31, 0.63, 0.56
   * - ``clk_own_tap_0``
     - 1
     - 0.5
     - 0.1
     - 0.9
     - 0.00

The gates farthest from their taps are the write gates of macros 1, 0 and 2
(93.5, 62.0 and 50.2 um), the causal table gate (60.7 um), the delay line's
valid gate (52.1 um) and the smoothed CORDIC's stage 3 gate (47.9 um). Sixty-two
gates sit more than 20 um from their tap.

A gate moved to its tap would carry its share of the tap wire on the gated
side, where it toggles only on the edges that the gate opens. Split by
distance, that share saves 0.048 mW at ``WINDOW`` 3 and 0.002 mW at full
load. But the gate's enable would then run the same distance, and a gate that
opens on alternate edges has an enable that toggles on every edge, which
costs on the enable wire what the closed edges save on the clock wire. Net of
it the move saves 0.011 mW at ``WINDOW`` 3 (``m`` = 0.010), and the causal
loop's gates, which open on every edge, save nothing.

Slack of the causal chain
=========================

.. list-table:: Logic cells of the chain by setup slack at SS
   :header-rows: 1

   * - stage
     - under 50 ps
     - 50 to 100 ps
     - 100 to 200 ps
     - 200 ps and over
   * - running sum, fold
     - 379, 74
     - 492, 147
     - 223, 48
     - 583, 42
   * - stages 2, 3, 4, 5
     - 21, 56, 41, 150
     - 233, 784, 719, 624
     - 586, 1,035, 963, 849
     - 614, 319, 402, 371
   * - phase, flags, table
     - 0, 50, 0
     - 147, 37, 0
     - 116, 27, 261
     - 36, 16, 435
   * - estimate, products
     - 0, 730
     - 0, 6,533
     - 0, 3,106
     - 29, 851

The swap sets took every logic cell of the chain with at least 30 ps of slack,
made the swaps together and undid them on every path left under 10 ps, until
none was left (flip-flops and clock cells kept)::

    swap rvt, chain: 9814 candidates with 30 ps, 3191 kept, setup WNS 8.4 ps before and 8.4 ps after
    swap smaller, chain: 4639 candidates with 30 ps, 4083 kept, setup WNS 8.4 ps before and 8.4 ps after
    swap rvt, loop: 4410 candidates with 30 ps, 1799 kept, setup WNS 8.4 ps before and 8.4 ps after
    swap smaller, loop: 1747 candidates with 30 ps, 1554 kept, setup WNS 8.4 ps before and 8.4 ps after

Savings
=======

.. list-table:: What-if savings, ranked by the margin m = s3 - 0.6 sf (0.062 mW needed)
   :header-rows: 1

   * - attempt
     - cells
     - sf, s3 (mW)
     - m (mW)
     - W3 share
     - SS setup WNS, latest register clock, spread
     - FF hold WNS
   * - the three favoured attempts below, measured together
     - 1,890
     - 0.250, 0.260
     - 0.110
     - 59.869%
     - 1.8 ps, 315.5 ps, 55.0 ps
     - 4.5 ps
   * - loop leaf trees, with the 47 buffers below the loop's ten gates (its
       eight gates and the changed-flag gates of the running sum and the
       causal CORDIC) one size down (``BUFx12f`` to ``BUFx8``, ``BUFx8`` to
       ``BUFx4``) and their 27 dummy loads at the smallest size
     - 74
     - 0.159, 0.159
     - 0.064
     - 59.996%
     - 8.4 ps, 302.3 ps, 52.4 ps
     - 4.9 ps
   * - the same, buffers only
     - 47
     - 0.111, 0.111
     - 0.044
     - 60.048%
     - 8.4 ps, 302.7 ps, 52.8 ps
     - 3.6 ps
   * - RVT for the chain's logic with slack
     - 3,191
     - 0.111, 0.096
     - 0.029
     - 60.088%
     - 8.4 ps, unchanged
     - 8.9 ps
   * - RVT for the loop's logic with slack
     - 1,799
     - 0.048, 0.058
     - 0.029
     - 60.090%
     - 8.4 ps, unchanged
     - 8.9 ps
   * - tap buffers one size down (``BUFx12f`` to ``BUFx8``)
     - 17
     - 0.043, 0.044
     - 0.018
     - 60.118%
     - 8.3 ps, 307.0 ps, 46.6 ps
     - 8.1 ps
   * - loop dummy loads at the smallest size
     - 27
     - 0.045, 0.045
     - 0.018
     - 60.118%
     - 8.4 ps, unchanged
     - 8.9 ps
   * - gates at their taps, net of the enable wire (estimate)
     - 124
     - 0.002, 0.011
     - 0.010
     - 60.140%
     - not timed
     - not timed
   * - trunk and quadrant buffers one size down
     - 6
     - 0.011, 0.011
     - 0.004
     - 60.155%
     - 8.4 ps, 292.8 ps, 47.5 ps
     - 8.9 ps
   * - next smaller size for the loop's logic with slack
     - 1,554
     - -0.004, -0.006
     - -0.004
     - 60.177%
     - 8.4 ps, unchanged
     - 0.8 ps
   * - next smaller size for the chain's logic with slack
     - 4,083
     - 0.045, 0.016
     - -0.011
     - 60.198%
     - 8.4 ps, unchanged
     - 0.8 ps
   * - the own power of every dummy load taken off (bound)
     - 281
     - 0.442, 0.221
     - -0.045
     - 60.291%
     - not timed
     - not timed

Before the swaps the database reads 8.4 ps setup at SS, 296.9 ps for the
latest register clock and a spread of 47.0 ps, and 8.9 ps hold at FF. The W3
share is computed from the two savings, not read by the check. For the bounds,
a trunk and tree of no power at all would give ``m`` = 0.047 mW and tap nets
without wire 0.044 mW.

The numbers favour the loop's leaf trees. The loop's ten gates open on every
edge at full load and at ``WINDOW`` 3 alike, so every microwatt taken from
below them counts fully against the 60%. The tree builder gave stages 3 and 4
of the CORDIC ``BUFx12f`` leaves that drive three to eleven flip-flops each,
and hung dummy loads on most leaves. The leaf-tree swap alone reaches ``m`` =
0.064 mW, which leaves the share at 59.996% with no room. RVT on the loop
logic with slack adds 0.029 mW on cells that keep their footprint, and the
tap buffers 0.018 mW, for 0.110 mW and 59.87% together. The favoured set costs setup margin (8.4 to 1.8 ps at
SS) and hold margin (8.9 to 4.5 ps at FF) and moves the latest register
clock to 315.5 ps against the 350 ps limit.

Downsizing the chain's logic raised power in the what-ifs and took hold at
FF to 0.8 ps. The slower slews of the smaller drivers into the cones behind
them are the likely cause, which was not traced further. Savings on the products and on the
dummy loads below the valid gates fall at partial load to about half of
full load, so they leave ``m`` near zero or below it.

Not measured
============

- Every what-if swaps masters on the routed database in memory. Nothing was
  placed, routed or extracted again, so the wires are those of the ECO
  database. The smaller clock buffers and dummy loads fit in the sites of the
  cells they replace, and the RVT cells share their footprints.
- The spread is the latest minus the earliest register clock arrival at SS,
  not the skew of sign-off or of ``check-clock``, neither of which was run on
  the what-ifs. Hold at FF, setup at SS and power at TT all read the one
  SPEF of the ECO database.
- The gate-at-tap saving is an estimate. It splits each tap net's wire by the
  Manhattan distance of its loads and takes the enable wire that a move would
  add at the capacitance of the clock wire that it removes.
- 772 logic cells lie in the cones of two stages and are counted with the
  first. The ``ring_clk`` tree is not split by level.
- Power was read on 1,500 cycles of each load, at TT, on zero-delay traces
  (no glitches), as in the check. The other odd windows were not measured
  again, and the what-ifs were not judged by ``make check-power``.
