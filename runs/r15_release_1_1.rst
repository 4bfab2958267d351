==========================================
r15: release 1.1, rebuild and ECO eco1
==========================================

Commit 91927a8 was cloned into an empty folder and built to GDS by make
(run A of run r14), and ECO eco1 ran on its routed database. The later
commits up to the release change no input of the release flow. The ECO
scripts changed while it ran, so its last step was applied again in a session
of its own, as described below; the committed scripts give the same result.

Release database
================

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan
     - 234, 93
   * - placement (global placement on one thread)
     - 886
   * - clock tree
     - 587
   * - global and detailed route
     - 4052
   * - final
     - 290

The first detailed route was killed by the kernel's out-of-memory handler
after 19 minutes, while a sign-off run and sixteen power sessions ran beside
it. It was started again alone. Sign-off of the release database
(``signoff run signoff/cpr.toml``) gives 28 passed and one failure::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.003264 ns (at least 0), u_cfg_xfer/active_weights[73]$_SDFF_PP0_/QN
          to u_wiener/gen_tap[9].tap_product_q[22]$_DFF_P_/D; 1 of 8510 endpoints miss

Runs r11 and r12 met the same path. Every stage up to the global route gave
the same DEF as r12, and only the detailed route differs (run r14). Hold is
+8.9 ps at FF, IR drop 1.58% (VDD) and 1.51% (VSS), 79,188 cells.

ECO
===

Trials on the r12 database
--------------------------

The first trial took the entry flags of the odd taps straight from their
history flip-flops. The long wires to the smoothing filter slowed the pre-add
paths, which start at those flip-flops::

    fail setup/func/SS: -0.097014 ns, u_history/hist_valid[11]$_SDFF_PP0_/QN to
    u_wiener/gen_tap[1].pair_i[14]$_DFF_P_/D; 36 of 8510 endpoints miss

The script now takes each distant signal from its nearest copy with 50 ps of
slack, through a new buffer beside that copy, and groups the OR trees over the
bank flip-flops by location. The second trial closed at +4.3 ps setup and
+9.0 ps hold, and sign-off passed every check but ``rebuilt`` and ``record``.
Its power, with the check of all sixteen windows:

.. list-table::
   :header-rows: 1

   * - load
     - r12
     - trial
     - trial with leakage recovery
   * - full (mW)
     - 37.198
     - 37.250
     - 37.083
   * - ``WINDOW`` 1
     - 65.14%
     - 57.80%
     - not run
   * - ``WINDOW`` 3
     - 61.56%
     - 60.19%
     - 60.17%
   * - ``WINDOW`` 5
     - 61.32%
     - 59.95%
     - 59.93%
   * - ``WINDOW`` 15
     - 59.75%
     - 58.38%
     - not run

The new gates raised full load by 0.05 mW, so the script now swaps SLVT cells
with at least 100 ps of setup slack for their LVT twins, which share their
footprint and pins.

On the release database
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - leakage recovery
     - 21,379 SLVT cells swapped for LVT, about 2,400 of them logic and the
       rest taps, fill and decoupling cells (SLVT 22.0% to 19.0% of cells)
   * - enable logic
     - 156 cells on filler sites, each within 1.634 um of its target; 228
       fillers removed and 290 placed in the opened sites
   * - route
     - 578 nets touched; 1,327, 61, 52, 6 and 0 violations in five passes
   * - extracted
     - setup -3.18 ps, hold +8.87 ps
   * - setup repair
     - three cells of the weight path swapped for SLVT; setup +8.43 ps, hold
       +8.87 ps

The first setup repair also swapped six clock buffers of the launch path,
which sign-off's frozen check reported as clock-tree changes. The swap now
leaves every cell that drives a clock net alone. The six buffers were put
back and the repair run again in a session of its own on the routed
database, which is what the committed script does after its extraction.

Sign-off of the ECO database
============================

``signoff run signoff/cpr_eco1.toml --record`` on the ECO database::

    SIGNOFF PASS cpr_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release database
     - ECO database
   * - setup, func, SS
     - -3.26 ps
     - +8.43 ps
   * - setup, shift, SS
     - +6.72 ns
     - +6.72 ns
   * - hold, FF
     - +8.91 ps
     - +8.87 ps
   * - IR drop, VDD / VSS
     - 1.575% / 1.514%
     - 1.575% / 1.513%
   * - placed cells, cell area
     - 79,188, 9,814.5 um2
     - 79,344, 9,830.6 um2
   * - sign-off power, full-load window (estimate)
     - 66.06 mW
     - 65.93 mW

The frozen check against the release database keeps ports, pins, pin order,
outline, placement and clock tree, and reports 156 cells added, none removed
or moved, 2,405 resized (the threshold swaps of logic cells) and 903 nets
rerouted. The router reroutes some neighbours of the 578 touched nets to
clear its violations. Against release 1.0's own margins (run r12: +2.5 ps
setup, +8.2 ps hold) the ECO database keeps more of both; on this build the
ECO took 0.04 ps of the release database's hold margin and turned its setup
from -3.26 ps to +8.43 ps.

The own checks on the ECO database: ``reset-xcheck``, ``check-clock`` (clk
302.0 and 188.8 ps insertion, 52.1 and 32.0 ps skew at SS and FF),
``check-scan``, ``check-share`` (SLVT 19.0%), ``check-gating``,
``check-eco1-equiv``, ``check-views`` and ``check-floorplan`` pass.
``check-power`` fails at ``WINDOW`` 3.

Power
=====

``make check-power`` on the ECO database, 1,500 cycles a window, TT with
extracted parasitics, against release 1.0 (run r12, the same check)::

    POWER FAIL: full load 37.085 mW, idle 3.09% (at most 15%), partial 52.36% to 60.17% at WINDOW 1 to 16,
    52.91% and 58.36% in the testbench run at WINDOW 16 and 15 (at most 60%, over at WINDOW 3)

.. list-table::
   :header-rows: 1

   * - load
     - release 1.0 (mW, share)
     - eco1 (mW, share)
   * - full
     - 37.198
     - 37.085
   * - idle
     - 1.185, 3.19%
     - 1.147, 3.09%
   * - ``WINDOW`` 1
     - 24.231, 65.14%
     - 21.418, 57.75%
   * - ``WINDOW`` 2
     - 21.722, 58.40%
     - 21.132, 56.98%
   * - ``WINDOW`` 3
     - 22.899, 61.56%
     - 22.313, 60.17%
   * - ``WINDOW`` 5
     - 22.810, 61.32%
     - 22.225, 59.93%
   * - ``WINDOW`` 7
     - 22.657, 60.91%
     - 22.071, 59.51%
   * - ``WINDOW`` 9
     - 22.454, 60.36%
     - 21.870, 58.97%
   * - ``WINDOW`` 11
     - 22.334, 60.04%
     - 21.751, 58.65%
   * - ``WINDOW`` 13
     - 22.432, 60.31%
     - 21.849, 58.92%
   * - ``WINDOW`` 15
     - 22.227, 59.75%
     - 21.646, 58.37%
   * - ``WINDOW`` 16
     - 19.992, 53.74%
     - 19.416, 52.36%

The even windows from 4 to 14 lie between 52.9% and 54.2% after the ECO. The
odd taps save about 0.53 mW at every partial window, the causal change about 2.2 mW
at ``WINDOW`` 1, and leakage recovery 0.11 to 0.17 mW at every load. At
``WINDOW`` 3 the causal CORDIC still draws 3.4 mW, against 1.7 mW at even
windows, because every pass has ``A`` set and a block can read any result.
The gap to 60% (0.06 mW) is larger than the ECO's own gates draw at partial
load (0.02 mW), so no change to those gates can close it.

The tables below were written by ``scripts/power_compare.py`` from the
``split.txt`` files of the two checks.

By group
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - full
     - idle
     - W 1
     - W 2
     - W 3
     - W 4
     - W 5
     - W 6
     - W 7
     - W 8
     - W 9
     - W 10
     - W 11
     - W 12
     - W 13
     - W 14
     - W 15
     - W 16
   * - clock tree above the gates
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
     - 0.694 / 0.695
   * - clock gates
     - 0.218 / 0.218
     - 0.063 / 0.063
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
     - 0.226 / 0.212
     - 0.227 / 0.212
   * - clock tree below the gates
     - 4.872 / 4.874
     - 0.014 / 0.014
     - 2.758 / 2.336
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
     - 2.782 / 2.542
     - 2.552 / 2.312
   * - flip-flops
     - 8.386 / 8.417
     - 0.038 / 0.038
     - 5.073 / 4.452
     - 4.644 / 4.394
     - 4.833 / 4.581
     - 4.462 / 4.213
     - 4.822 / 4.570
     - 4.454 / 4.204
     - 4.820 / 4.567
     - 4.452 / 4.201
     - 4.833 / 4.580
     - 4.463 / 4.212
     - 4.824 / 4.571
     - 4.461 / 4.210
     - 4.813 / 4.561
     - 4.455 / 4.204
     - 4.817 / 4.563
     - 4.452 / 4.201
   * - combinational logic
     - 22.805 / 22.680
     - 0.029 / 0.029
     - 15.243 / 13.510
     - 13.371 / 13.307
     - 14.129 / 14.070
     - 12.493 / 12.438
     - 14.051 / 13.994
     - 12.384 / 12.330
     - 13.899 / 13.842
     - 12.256 / 12.201
     - 13.681 / 13.627
     - 12.023 / 11.972
     - 13.571 / 13.518
     - 12.021 / 11.971
     - 13.681 / 13.626
     - 12.141 / 12.088
     - 13.470 / 13.418
     - 11.830 / 11.782
   * - taps and fill
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - leakage, every cell
     - 0.224 / 0.201
     - 0.347 / 0.309
     - 0.236 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.237 / 0.215
     - 0.237 / 0.215
     - 0.237 / 0.215
     - 0.237 / 0.215
     - 0.235 / 0.213
     - 0.235 / 0.213
     - 0.238 / 0.215
     - 0.238 / 0.215
   * - standard cells
     - 37.199 / 37.085
     - 1.185 / 1.147
     - 24.231 / 21.418
     - 21.722 / 21.132
     - 22.899 / 22.313
     - 20.663 / 20.083
     - 22.810 / 22.225
     - 20.546 / 19.966
     - 22.657 / 22.071
     - 20.416 / 19.835
     - 22.454 / 21.870
     - 20.196 / 19.618
     - 22.334 / 21.752
     - 20.191 / 19.614
     - 22.432 / 21.849
     - 20.303 / 19.724
     - 22.227 / 21.646
     - 19.992 / 19.416
   * - macros (not in the ratios)
     - 23.532 / 23.532
     - 23.532 / 23.532
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643
     - 23.643 / 23.643

By unit
~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - full
     - idle
     - W 1
     - W 2
     - W 3
     - W 4
     - W 5
     - W 6
     - W 7
     - W 8
     - W 9
     - W 10
     - W 11
     - W 12
     - W 13
     - W 14
     - W 15
     - W 16
   * - u_wiener
     - 8.183 / 8.211
     - 0.119 / 0.116
     - 4.043 / 3.776
     - 4.043 / 3.776
     - 3.777 / 3.511
     - 3.777 / 3.511
     - 3.777 / 3.511
     - 3.777 / 3.511
     - 3.746 / 3.479
     - 3.746 / 3.479
     - 3.786 / 3.518
     - 3.786 / 3.518
     - 3.783 / 3.516
     - 3.783 / 3.516
     - 3.790 / 3.523
     - 3.790 / 3.523
     - 3.795 / 3.528
     - 3.795 / 3.528
   * - u_derot_tent[\*]
     - 5.960 / 5.878
     - 0.083 / 0.064
     - 3.582 / 3.526
     - 3.582 / 3.526
     - 3.364 / 3.312
     - 3.357 / 3.306
     - 3.321 / 3.270
     - 3.316 / 3.265
     - 3.281 / 3.231
     - 3.277 / 3.226
     - 3.206 / 3.157
     - 3.201 / 3.152
     - 3.149 / 3.101
     - 3.144 / 3.096
     - 3.200 / 3.151
     - 3.197 / 3.147
     - 3.065 / 3.018
     - 3.062 / 3.015
   * - (clock tree)
     - 5.569 / 5.572
     - 0.714 / 0.714
     - 3.456 / 3.034
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
     - 3.480 / 3.241
     - 3.250 / 3.011
   * - u_derot_final[\*]
     - 5.414 / 5.376
     - 0.087 / 0.080
     - 3.142 / 3.117
     - 3.142 / 3.117
     - 3.011 / 2.988
     - 3.011 / 2.988
     - 2.995 / 2.972
     - 2.995 / 2.972
     - 2.972 / 2.950
     - 2.972 / 2.950
     - 2.797 / 2.776
     - 2.797 / 2.776
     - 2.831 / 2.809
     - 2.831 / 2.809
     - 2.892 / 2.869
     - 2.892 / 2.869
     - 2.765 / 2.744
     - 2.765 / 2.744
   * - u_cordic_causal
     - 3.040 / 3.031
     - 0.023 / 0.020
     - 3.942 / 1.894
     - 1.802 / 1.795
     - 3.461 / 3.450
     - 1.732 / 1.726
     - 3.434 / 3.424
     - 1.685 / 1.679
     - 3.435 / 3.425
     - 1.685 / 1.679
     - 3.475 / 3.464
     - 1.690 / 1.684
     - 3.381 / 3.370
     - 1.683 / 1.677
     - 3.351 / 3.340
     - 1.677 / 1.671
     - 3.407 / 3.397
     - 1.665 / 1.659
   * - u_cordic_smooth
     - 2.470 / 2.443
     - 0.034 / 0.027
     - 1.616 / 1.597
     - 1.616 / 1.597
     - 1.401 / 1.384
     - 1.401 / 1.384
     - 1.403 / 1.386
     - 1.403 / 1.386
     - 1.380 / 1.363
     - 1.380 / 1.363
     - 1.356 / 1.339
     - 1.356 / 1.339
     - 1.374 / 1.357
     - 1.374 / 1.357
     - 1.376 / 1.359
     - 1.376 / 1.359
     - 1.369 / 1.352
     - 1.369 / 1.352
   * - u_history
     - 1.846 / 1.846
     - 0.012 / 0.012
     - 1.159 / 1.160
     - 1.160 / 1.160
     - 1.083 / 1.083
     - 1.084 / 1.084
     - 1.084 / 1.085
     - 1.085 / 1.085
     - 1.096 / 1.096
     - 1.097 / 1.097
     - 1.111 / 1.111
     - 1.112 / 1.112
     - 1.112 / 1.112
     - 1.112 / 1.113
     - 1.108 / 1.108
     - 1.109 / 1.109
     - 1.114 / 1.114
     - 1.115 / 1.115
   * - u_corr
     - 1.699 / 1.698
     - 0.008 / 0.008
     - 0.907 / 0.907
     - 0.908 / 0.907
     - 0.892 / 0.891
     - 0.893 / 0.893
     - 0.892 / 0.891
     - 0.893 / 0.893
     - 0.892 / 0.891
     - 0.894 / 0.893
     - 0.891 / 0.890
     - 0.893 / 0.892
     - 0.891 / 0.890
     - 0.892 / 0.892
     - 0.891 / 0.890
     - 0.892 / 0.892
     - 0.890 / 0.890
     - 0.892 / 0.892
   * - u_delay
     - 1.142 / 1.142
     - 0.055 / 0.055
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
     - 0.816 / 0.816
   * - u_in
     - 0.459 / 0.459
     - 0.003 / 0.003
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
     - 0.267 / 0.267
   * - gen_out[\*]
     - 0.399 / 0.399
     - 0.004 / 0.004
     - 0.217 / 0.217
     - 0.217 / 0.217
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.216 / 0.216
     - 0.217 / 0.216
     - 0.217 / 0.216
     - 0.217 / 0.217
     - 0.217 / 0.217
     - 0.217 / 0.217
     - 0.217 / 0.217
   * - u_runsum
     - 0.386 / 0.385
     - 0.007 / 0.007
     - 0.566 / 0.568
     - 0.407 / 0.406
     - 0.577 / 0.577
     - 0.423 / 0.423
     - 0.592 / 0.592
     - 0.418 / 0.417
     - 0.560 / 0.560
     - 0.399 / 0.398
     - 0.544 / 0.544
     - 0.401 / 0.400
     - 0.535 / 0.535
     - 0.416 / 0.416
     - 0.562 / 0.563
     - 0.415 / 0.414
     - 0.563 / 0.562
     - 0.379 / 0.378
   * - u_sincos_causal
     - 0.168 / 0.168
     - 0.001 / 0.001
     - 0.177 / 0.177
     - 0.177 / 0.177
     - 0.260 / 0.260
     - 0.145 / 0.145
     - 0.239 / 0.239
     - 0.135 / 0.134
     - 0.226 / 0.226
     - 0.131 / 0.131
     - 0.224 / 0.224
     - 0.130 / 0.130
     - 0.214 / 0.214
     - 0.124 / 0.124
     - 0.196 / 0.196
     - 0.123 / 0.123
     - 0.192 / 0.191
     - 0.117 / 0.117
   * - u_sincos_smooth
     - 0.139 / 0.140
     - 0.002 / 0.002
     - 0.149 / 0.149
     - 0.149 / 0.149
     - 0.108 / 0.108
     - 0.108 / 0.108
     - 0.106 / 0.107
     - 0.106 / 0.107
     - 0.103 / 0.103
     - 0.103 / 0.103
     - 0.098 / 0.099
     - 0.098 / 0.099
     - 0.099 / 0.099
     - 0.099 / 0.099
     - 0.101 / 0.101
     - 0.101 / 0.101
     - 0.100 / 0.100
     - 0.100 / 0.100
   * - (port buffers)
     - 0.083 / 0.083
     - 0.000 / 0.000
     - 0.045 / 0.044
     - 0.044 / 0.044
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
     - 0.044 / 0.044
     - 0.043 / 0.043
   * - (top level)
     - 0.071 / 0.082
     - 0.000 / 0.000
     - 0.062 / 0.086
     - 0.062 / 0.086
     - 0.060 / 0.082
     - 0.060 / 0.083
     - 0.060 / 0.082
     - 0.060 / 0.083
     - 0.060 / 0.082
     - 0.060 / 0.083
     - 0.059 / 0.082
     - 0.059 / 0.083
     - 0.060 / 0.082
     - 0.060 / 0.083
     - 0.060 / 0.082
     - 0.060 / 0.083
     - 0.060 / 0.082
     - 0.060 / 0.083
   * - u_cfg_xfer
     - 0.071 / 0.071
     - 0.019 / 0.019
     - 0.044 / 0.045
     - 0.043 / 0.043
     - 0.043 / 0.043
     - 0.040 / 0.040
     - 0.043 / 0.043
     - 0.040 / 0.040
     - 0.043 / 0.043
     - 0.041 / 0.041
     - 0.043 / 0.043
     - 0.041 / 0.041
     - 0.043 / 0.043
     - 0.041 / 0.041
     - 0.043 / 0.043
     - 0.040 / 0.041
     - 0.043 / 0.043
     - 0.041 / 0.041
   * - u_slicer[\*]
     - 0.058 / 0.058
     - 0.002 / 0.002
     - 0.029 / 0.029
     - 0.029 / 0.029
     - 0.029 / 0.029
     - 0.029 / 0.029
     - 0.029 / 0.029
     - 0.029 / 0.029
     - 0.029 / 0.030
     - 0.029 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
     - 0.030 / 0.030
   * - u_ring
     - 0.035 / 0.036
     - 0.006 / 0.006
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003
     - 0.003 / 0.003

Release runs
============

On commit 7ef9b04, in the checkout that holds the lock::

    signoff run signoff/cpr_eco1.toml --release
    SIGNOFF PASS cpr_eco1: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/cpr.toml --release
    SIGNOFF FAIL cpr (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

Not run or not shown
====================

- A second detailed route from one database, and the ECO on a second build.
- Power beyond 1,500 cycles a window and at corners other than TT, and glitch
  power.
- The release database's own power with the new check (release 1.0's figures
  are those of run r12).
