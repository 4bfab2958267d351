======================================
r12: release 1.0 from a clean checkout
======================================

Commit 5e14c7b was cloned into a new folder whose ``build`` link pointed at
an empty folder, and ``make signoff`` rebuilt every result from the committed
files at eight threads: synthesis 256 s, floorplan 100 s, placement 738 s,
clock tree 418 s, routing 4,267 s and the final stage 324 s, then the
hand-off views, the whole sign-off run and the project's own checks.

Routing
=======

Synthesis, the floorplan and the placement came out as in run r11 (equal
netlist and floorplan database, and an equal DEF of the global placement),
and the clock tree and global routing logs match r11's line for line. The
global router's guide file still differs from r11's in one place: the six
guide segments of one net stand in another order. The detailed router
started from there with 18,420 violations against 18,391 in r11 and ended
clean after seven passes::

    [INFO DRT-0199]   Number of violations = 18420.
    [INFO DRT-0199]   Number of violations = 2024.
    [INFO DRT-0199]   Number of violations = 1206.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The routes therefore differ a little from r11's, and the build does not
repeat exactly at a fixed thread count.

First sign-off run
==================

``signoff run signoff/cpr.toml`` inside ``make signoff`` gave ``SIGNOFF FAIL
cpr (not signed off): 29 passed; failed: rebuilt``. The committed Liberty
views, written from r11's database, differed from the rebuild's by more than
the 0.5 ps that the check allows::

    views/cpr_ss.lib | fail | 28 entries differ from build/views/cpr_ss.lib:
    cpr/eq_frame/capacitance (1.5558 against 1.5782),
    cpr/eq_valid/timing/rise_constraint/values (71.80633 against 69.27853), ...

The differences sit on ``eq_valid`` and ``eq_frame``, the two inputs with
the widest fanout, whose setup and hold moved by up to 3.4 ps. The LEF was
equal. The own checks then stopped at ``check-power``, the first one to fail,
and did not run the share, gating and view checks, because ``make`` ran them
without ``-k``.

Release run
===========

Commit f3f3358 takes the rebuild's Liberty views and runs every own check
after a failure. No flow stage reads either file, so the rebuilt results
stayed valid, and the release folder was brought to that commit with
``git pull``. ``make release`` (``signoff run signoff/cpr.toml --release``)
on the rebuilt database::

    SIGNOFF PASS cpr: 30 passed; not applicable: frozen, antenna, levels, faults

It took 9 minutes 40 seconds. ``make -k own-checks`` at the same commit
followed (below).

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12 (release)
   * - setup, func SS / TT / FF
     - +4.2 / +250.6 / +302.5 ps
     - +2.5 / +248.8 / +300.8 ps
   * - hold, func and shift, SS / TT / FF
     - +28.4 / +16.1 / +8.9 ps
     - +28.4 / +16.0 / +8.2 ps
   * - setup, shift SS
     - +6.72 ns
     - +6.72 ns
   * - static IR drop, VDD / VSS, Pad feed
     - 1.58% / 1.51%
     - 1.58% / 1.51%
   * - ``clk`` insertion and skew, SS (``make check-clock``)
     - not run
     - 301.8 ps, 51.6 ps
   * - ``clk`` insertion and skew, FF
     - not run
     - 188.9 ps, 31.7 ps
   * - ``ring_clk`` insertion and skew, SS / FF
     - not run
     - 243.4 / 139.2 ps, 38.2 / 26.2 ps
   * - wire length
     - 296,939 um
     - 296,889 um
   * - standard cells, cell area
     - 79,188, 9,815 um2
     - 79,188, 9,815 um2
   * - power in the full-load window (TT, macros included, estimate)
     - 66.1 mW
     - 66.1 mW
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 99.3%
     - 100%, 99.3%

Own checks
==========

``make -k own-checks`` at commit f3f3358 on the rebuilt database:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - four-state reset simulation of the final netlist
     - ``XCHECK PASS``
   * - floorplan and scan targets
     - ``FLOORPLAN PASS``
   * - clock insertion and skew, both modes, SS and FF
     - ``CLOCK PASS``
   * - scan shift through every chain
     - ``SCAN PASS: 9 chains, 4116 flops shifted and checked``
   * - standard-cell power at idle and partial load
     - ``POWER FAIL``: idle 3.2%, partial 65.1% at WINDOW 1 against 60%
       (54.3% at WINDOW 16, 59.7% at 15)
   * - SLVT share and gated flip-flops
     - ``SHARE PASS``: SLVT 22.0%, 99.5% of flip-flops gated
   * - clock-gate enables against the specification's rule
     - ``GATING PASS``: 12 runs, 148 gates
   * - views read back
     - ``LEF PASS``, ``LIBERTY PASS`` at SS and FF (574 arcs within 5 ps),
       ``SPEF PASS`` at SS and FF

The power failure is the open item of ``signoff/pending``, whose causes run
r10 names.

Standard-cell power by group and unit
-------------------------------------

``make check-power`` on the release database with its extracted parasitics,
at TT (0.7 V, 25 C), on the first 1,500 cycles of each window (685 at idle),
in mW. The clock network is traced from ``clk`` and ``ring_clk``, repair and
hold buffers count with the unit that they drive, and the gates count with
their units in the second table. The figures agree with run r11's within
0.004 mW.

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
     - 4.872
     - 2.552
     - 2.782
     - 2.758
     - 0.014
   * - flip-flops
     - 8.386
     - 4.432
     - 4.809
     - 5.073
     - 0.038
   * - combinational logic
     - 22.805
     - 12.060
     - 13.474
     - 15.243
     - 0.029
   * - leakage, every cell
     - 0.224
     - 0.236
     - 0.237
     - 0.236
     - 0.347
   * - standard cells
     - 37.199
     - 20.200
     - 22.223
     - 24.231
     - 1.185
   * - share of full load
     - 100.0%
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
     - 8.183
     - 3.713
     - 3.783
     - 4.043
     - 0.119
   * - ``u_derot_tent[*]``
     - 5.960
     - 3.213
     - 3.077
     - 3.582
     - 0.083
   * - clock tree
     - 5.569
     - 3.250
     - 3.480
     - 3.456
     - 0.714
   * - ``u_derot_final[*]``
     - 5.414
     - 2.967
     - 2.774
     - 3.142
     - 0.087
   * - ``u_cordic_causal``
     - 3.040
     - 1.645
     - 3.403
     - 3.942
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
     - 0.907
     - 0.008
   * - ``u_delay``
     - 1.142
     - 0.814
     - 0.815
     - 0.816
     - 0.055
   * - ``u_runsum``
     - 0.386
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
     - 0.307
     - 0.204
     - 0.288
     - 0.326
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

Idle power is mostly the free-running tree above the gates (0.69 of
1.19 mW) and leakage. Against WINDOW 16, WINDOW 1 costs 2.30 mW more in the
causal CORDIC, 0.26 mW in the running sum and the causal table, and 0.87 mW
in the smoothing filter and the derotators.

Not done
========

The Liberty views now match this build, and another rebuild can move the
``eq_valid`` and ``eq_frame`` arcs again by a few ps, so the rebuilt check of
a later clean build may fail again. The global router's output order was not
made to repeat.
