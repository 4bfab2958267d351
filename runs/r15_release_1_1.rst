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
