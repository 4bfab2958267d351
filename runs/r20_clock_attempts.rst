=====================================================
r20: two clock-plan attempts on WINDOW 3, before route
=====================================================

Run r19 found that the clock network above the gates runs on every edge at
every load, and that the tap nets to the gates carry 211 fF of wire. Two
changes of the clock plan were tried on scratch copies of build R2's placed
release database (run r17), after the review of findings C1 to C8 in the
design review. Each was judged at the clock-tree stage with estimated wires,
against R2's own clock-tree database at the same stage. A control run of the
unchanged scripts in a scratch folder gave a ``4_cts.odb`` identical byte for
byte to R2's, so every difference below comes from the change.

Attempts
========

Gating point (1). Each ``clk`` gate that opens on about half the edges at
``WINDOW`` 3 (102 of 124) was placed beside its tap buffer and sized for its
wire to the bank (ICGx1 up to 15 um, ICGx2 to 35, ICGx3 to 50, ICGx4 to 65,
ICGx5 beyond), so every sink kept its depth below the tap. The 22 gates that
open on every edge (flags, running sum, causal loop) stayed. Moved in the
hook before the tree builder (1a), the gates were put back at the root of
their trees by the builder (``gen_out[0].u_cg_out`` from 153.2, 38.4 to
165.1, 15.2 um), so the move was made after the builder, ahead of
``clock_balance.tcl`` (1b). Legalization moved no cell more than 4.2 um.

Tap tree (2). The four quadrant buffers went from BUFx16f to BUFx12f and the
sixteen tap buffers from BUFx12f to BUFx8 (the kit has no BUFx8f).

Results
=======

Power at TT over 1,500 cycles with estimated wires
(``scripts/power_ratio.py --window 3``), clock figures in ``func`` at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 baseline
     - 1b
     - 2
     - 1b and 2
   * - ``WINDOW`` 3 / full load (mW)
     - 23.578 / 37.842
     - 23.533 / 37.873
     - 23.522 / 37.786
     - 23.472 / 37.808
   * - ``WINDOW`` 3 share
     - 62.31%
     - 62.14%
     - 62.25%
     - 62.08%
   * - clock above the gates / gates / below, full load (mW)
     - 0.720 / 0.229 / 5.008
     - 0.641 / 0.384 / 5.014
     - 0.658 / 0.236 / 5.008
     - 0.580 / 0.387 / 5.014
   * - insertion / skew of ``clk`` (ps)
     - 343.4 / 60.8
     - 339.7 / 63.7
     - 356.1 / 61.6
     - 348.3 / 64.6
   * - setup / hold after the stage's repair (ps)
     - -4.63 / +10.00
     - +0.00 / +10.01
     - +0.00 / +10.01
     - +0.00 / +10.01

The gating point saves 7 uW of clock power at ``WINDOW`` 3 and costs 82 uW
at full load. Before the run the wires were summed on the built baseline: the
tap nets drop from 1,535 to 418 um, but the gate-to-bank wires grow from 125
to 2,194 um, because gates that shared one tap route each need their own
route to their bank (finding C2). Most of its share gain comes from raising
full load, which must stay at or below 37.09 mW, and from a different outcome
of the stage's timing repair (the baseline stopped at -4.63 ps after 563
resizes, every variant closed after 394 to 455), which was not designed and
may not survive the route.

The smaller tree saves 62 uW above the gates at every load (26.4 fF less pin
capacitance), 0.06 points at ``WINDOW`` 3, and raises the insertion to
356.1 ps on the estimate, over the 350 ps limit. On release 1.1 the same
estimate read 35 ps above the routed check, so the routed tree would likely
pass, but that was not checked.

Against release 1.1 the rebuilt R2 costs 0.68 points at the same stage and
estimate (62.31% against 61.63%), mostly in the delay line (+0.45 mW at full
load) and the flip-flops. With the estimate-to-route step of release 1.1
(-0.07 points) and the ECO's -1.39 points (runs r15 and r16, not rerun here),
R2's ECO database projects to about 60.85%, and the attempts to 60.68% (1b),
60.79% (2) and 60.62% (both). Neither attempt closes ``WINDOW`` 3, and neither
is carried to the release flow.

Not run
=======

No variant was routed or extracted, so every routed figure is a projection.
FF-corner and ``shift`` clock checks were not run, and only ``WINDOW`` 3 was
measured at partial load. The power check needs the nets that share a name
with an instance renamed on a clock-tree database (as the final stage does)
before Icarus builds its netlist, so each run passed the same renaming case.
