============================================
r11: committed flow from placement, sign-off
============================================

Run r08 signed off on a database whose nine scan-output buffers had been
joined to the supplies by hand. The flow of commit 47bbec4 joins them when it
stitches the chains, and was run again from placement at eight threads
(``make final``), so that every result comes from committed scripts. Synthesis
and the floorplan were reused, since their keys had not changed.

Routing
=======

Global routing used the resources exactly as r08 did (M2 46.31%, M3 28.57%,
M4 13.98%, M5 2.25%, M6 6.72%, M7 0.01%, no overflow). Detailed routing took
seven passes::

    [INFO DRT-0199]   Number of violations = 18391.
    [INFO DRT-0199]   Number of violations = 1986.
    [INFO DRT-0199]   Number of violations = 1189.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Stage times: placement 788 s, clock tree 361 s, routing 3,879 s, final
308 s.

Sign-off
========

``signoff run signoff/cpr.toml`` on ``6_final.odb`` of this run, with no
change to the database: ``SIGNOFF PASS cpr: 30 passed`` (frozen, antenna,
levels and faults not applicable), in 11.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (supplies joined by hand)
     - r11 (committed flow)
   * - setup, func SS / TT / FF
     - +3.5 / +247.8 / +300.9 ps
     - +4.2 / +250.6 / +302.5 ps
   * - hold, func and shift, SS / TT / FF
     - +28.2 / +15.7 / +8.8 ps
     - +28.4 / +16.1 / +8.9 ps
   * - setup, shift SS
     - +6.72 ns
     - +6.72 ns
   * - static IR drop, VDD / VSS, Pad feed
     - 1.58% / 1.51%
     - 1.58% / 1.51%
   * - clock skew at SS, sign-off's figure
     - not read
     - 43.8 ps
   * - wire length
     - 296,824 um
     - 296,939 um
   * - power in the full-load window (TT, macros included, estimate)
     - 66.1 mW
     - 66.1 mW

The worst setup path runs from ``u_cfg_xfer/active_weights[73]`` to the tap
product register of smoothing tap 9, and the worst hold path at FF is a scan
input in ``u_history``, as in r08.

Hand-off views
==============

``make views`` on this database rewrote the Liberty views. Their arcs moved by
up to 1 ps against r08's (the flop clock-to-output at SS from 334.06 to
335.07 ps on the first output pin), and the LEF did not change. The new
Liberty files were committed, so that the rebuilt check of sign-off holds a
clean checkout to them.

ECO stage without anything to fix
=================================

``make eco`` (script of commit 2043501) on this database found nothing to fix and passed it on unchanged
to the variant's final report and GDS, in 6 minutes 22 seconds::

    [INFO FLW-0988] round 1, before the edits: hold WNS 8.86 ps at fast, setup WNS 4.19 ps at slow
    [INFO FLW-0983] round 1: 0 scan outputs without a buffer, 0 macro pins under 10 ps of hold
    [INFO FLW-0989] nothing to fix, so the database is passed on unchanged

The first attempt stopped on ``return`` at the top level of the script, which
the flow's ``run`` target does not source inside a procedure. The script now
ends that case with ``exit 0``.

Standard-cell power by group and unit
=====================================

``scripts/power_ratio.py`` (``make check-power``) now splits the standard-cell
power of each judged window. The clock network is traced from ``clk`` and
``ring_clk``: buffers and inverters ahead of the first clock gate form the tree
above the gates, those behind a gate the tree below it. Repair and hold
buffers outside every unit are counted with the unit that they drive. The
cells of each window must add up to the report's total within 0.1%, and a
split with a unit's lines removed stopped the check (``the cells in ... add up
to 29.016 mW, not the report's 37.197 mW``), as did an unreadable line and an
unknown group.

The run below is ``python3 scripts/power_ratio.py --window 1`` on this
database with its extracted parasitics, at TT (0.7 V, 25 C), on the first
1,500 cycles of each window (685 at idle). WINDOW 16 and 15 are the two parts
of the bench's partial run, WINDOW 1 is the worst partial load of the ranking
in run r10, with a case of its own. Figures in mW.

.. list-table::
   :header-rows: 1

   * - group
     - full
     - partial, WINDOW 16
     - partial, WINDOW 15
     - partial, WINDOW 1
     - idle
   * - clock tree above the gates
     - 0.694
     - 0.694
     - 0.694
     - 0.694
     - 0.694
   * - clock gates
     - 0.218
     - 0.227
     - 0.226
     - 0.226
     - 0.063
   * - clock tree below the gates
     - 4.870
     - 2.551
     - 2.781
     - 2.757
     - 0.014
   * - flip-flops
     - 8.386
     - 4.432
     - 4.808
     - 5.073
     - 0.038
   * - combinational logic
     - 22.806
     - 12.060
     - 13.474
     - 15.245
     - 0.029
   * - leakage, every cell
     - 0.224
     - 0.236
     - 0.237
     - 0.236
     - 0.347
   * - standard cells
     - 37.197
     - 20.199
     - 22.221
     - 24.232
     - 1.185
   * - share of full load
     - 100%
     - 54.3%
     - 59.7%
     - 65.1%
     - 3.2%
   * - macros, typical-only view (not in the ratios)
     - 23.532
     - 23.643
     - 23.643
     - 23.643
     - 23.532

.. list-table::
   :header-rows: 1

   * - unit
     - full
     - partial, WINDOW 16
     - partial, WINDOW 15
     - partial, WINDOW 1
     - idle
   * - ``u_wiener``
     - 8.182
     - 3.713
     - 3.783
     - 4.043
     - 0.119
   * - ``u_derot_tent[*]``
     - 5.964
     - 3.216
     - 3.080
     - 3.584
     - 0.083
   * - clock tree
     - 5.567
     - 3.248
     - 3.478
     - 3.455
     - 0.714
   * - ``u_derot_final[*]``
     - 5.415
     - 2.968
     - 2.774
     - 3.143
     - 0.087
   * - ``u_cordic_causal``
     - 3.041
     - 1.645
     - 3.403
     - 3.944
     - 0.023
   * - ``u_cordic_smooth``
     - 2.470
     - 1.373
     - 1.372
     - 1.616
     - 0.034
   * - ``u_history``
     - 1.846
     - 1.092
     - 1.108
     - 1.159
     - 0.012
   * - ``u_corr``
     - 1.699
     - 0.891
     - 0.888
     - 0.906
     - 0.008
   * - ``u_delay``
     - 1.138
     - 0.813
     - 0.814
     - 0.815
     - 0.055
   * - ``u_runsum``
     - 0.385
     - 0.374
     - 0.564
     - 0.566
     - 0.007
   * - ``u_in``, ``gen_out[*]``, ``u_slicer[*]``
     - 0.916
     - 0.511
     - 0.514
     - 0.513
     - 0.009
   * - ``u_sincos_causal``, ``u_sincos_smooth``
     - 0.306
     - 0.203
     - 0.287
     - 0.325
     - 0.003
   * - ``u_cfg_xfer``, ``u_ring``, reset synchronizers
     - 0.110
     - 0.047
     - 0.050
     - 0.051
     - 0.029
   * - port buffers and top-level cells
     - 0.158
     - 0.107
     - 0.108
     - 0.111
     - 0.000

The clock rows of the unit table hold the trees above and below the gates;
the gates themselves count with their units. Idle power is mostly the
free-running tree above the gates (0.69 of 1.19 mW) and leakage. Against
WINDOW 16, WINDOW 1 costs 2.30 mW more in the causal CORDIC and 0.26 mW in
the running sum and the causal table, which load every cycle with an odd
window, and 0.87 mW in the smoothing filter and the derotators. These are the causes that run r10 named.
The check's verdict is unchanged: ``POWER FAIL`` at WINDOW 1 (65.1% against
60%), idle 3.2%.

The power figures of the release database (run r12) agree with these within
0.004 mW. The ECO stage's trial on a database with something to fix is run
r13.
