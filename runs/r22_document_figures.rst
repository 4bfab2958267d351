===================================================
r22: figures of the documents from model and RTL
===================================================

This run measured the figures that the specification and the interface
document now give for acquisition, the CORDIC error, the power-up order of
the resets, commit busy and the age of the status mirror. No design, flow,
constraint or testbench file changed. The model runs used ``CprModel`` of
``model/cpr_model.py`` at commit 37d5489 from short Python drivers, and the
RTL runs used Verilator 5.046 on ``rtl/`` of the same commit with the
testbench's macro and clock-gate models. Neither driver is kept.

Acquisition with the reset configuration
========================================

Each model run resets both domains (24 ``clk`` cycles, 8 ring cycles) and
then feeds 16QAM at the nominal levels (±128, ±384) rotated by one static
carrier phase, with Gaussian noise on each axis, rounded and saturated to 10
bits. The carrier was swept from -45 to +45 degrees in steps of 0.25 degree
with 5 noise draws at each phase, at full load (3,000 cycles) and partial
load (6,000 cycles), at ``LANES`` = 2 and 4. A run counts as locked when the
causal phase stays within 4 steps (1.4 degrees) of the carrier, modulo 256
steps, over its last 1,000 cycles, or within 34 steps at 20 LSB of noise,
where the locked estimate moves by up to 6 steps.

.. list-table::
   :header-rows: 1

   * - noise (LSB rms)
     - every draw locked up to
     - some draw locked up to
     - false lock, error at the end
   * - 5
     - 18.5 degrees
     - 21.25 degrees
     - 26 to 29 degrees
   * - 20
     - 18.5 degrees (19.0 at ``LANES`` = 4, full load)
     - 23.25 degrees
     - 26 to 35 degrees

No run above these phases locked, up to 45 degrees. The specification gives
18 degrees for the lock range and 24 degrees for the start of the false lock.

Acquisition with SLICE_LEVEL 0
==============================

The same channel at 5 LSB ran with a write of 0 to ``SLICE_LEVEL`` and a
commit as soon as the ring reset ended, for 8,000 cycles at full load and
16,000 at partial load, at every phase from -45 to +45 degrees in steps of 1
degree. The lock time is the last cycle, counted from the commit load, at
which the causal phase lies more than 51 steps (17.9 degrees) from the
carrier, modulo 256 steps. At ``LANES`` = 4 and full load the estimate stays
near 24 degrees for up to about 3,000 cycles before it leaves.

.. list-table::
   :header-rows: 1

   * - ``LANES``, load
     - draws at each phase
     - median (cycles)
     - longest (cycles)
   * - 2, full
     - 20
     - 41
     - 457
   * - 2, partial
     - 20
     - 20
     - 258
   * - 4, full
     - 20 and 100
     - 73 and 76
     - 2,431 and 3,040
   * - 4, partial
     - 20
     - 37
     - 452

Of the 9,100 runs at ``LANES`` = 4 and full load, 321 took more than 1,000
cycles, 49 more than 2,000 and one more than 3,000. The whole sequence of the
interface document then ran with 10 other noise draws at each phase, both
loads and both lane counts (3,640 runs for each wait). With a wait of 1,000
ring cycles and with one of 2,500 every run locked within 2.3 steps of the carrier over its
last 1,000 cycles. In the 1,000 cycles before the second commit the estimate
lay up to 44 steps (15.5 degrees) from the carrier at ``LANES`` = 2 and partial load, the
noisiest case, against the 18-degree lock range of the reset configuration.
The interface document gives the 2,500-cycle wait.

CORDIC error
============

``cordic_phase`` was evaluated on every integer vector up to a length of
4,096 against the exact angle, and on 1.2 million random vectors of length
4,096 to 262,143.

.. list-table::
   :header-rows: 1

   * - length
     - largest error (steps)
     - at
   * - below 16
     - 57.4
     - (-4, -2)
   * - 64 to 256
     - 8.1
     - (-54, 52)
   * - 256 to 1,024
     - 2.13
     - (-265, -163)
   * - 1,024 to 2,048
     - 1.24
     - (-786, -728)
   * - 2,048 to 2,560
     - 1.04
     - (1,480, -1,594), length 2,175
   * - 2,560 to 4,096
     - 0.97
     -
   * - 4,096 to 262,143 (sampled)
     - 0.93
     -

The longest vector with an error above one step has length 2,175, so the
specification gives about 2,200.

Power-up order of the resets
============================

A Verilator testbench started the RTL from random flip-flop and latch values
(``--x-initial unique``, ``+verilator+rand+reset+2``, a new seed each run)
with both clocks running at their rated periods, the ring clock at a random
phase. It checked on every ``clk`` edge after the compute reset had ended
that no commit loaded and that the active set and its reset flag held their
reset values, and at 400 ns that the mirrored flag read 1 and busy 0.

.. list-table::
   :header-rows: 1

   * - order
     - power-ups
     - failed
   * - ``ring_rst_n`` low from power-up for 32 ns or up to 8 ns longer,
       ``rst_n`` low from 0 to 40 ns later for 22.44 ns or up to 5 ns longer
     - 400
     - 0
   * - ``rst_n`` low from power-up, ``ring_rst_n`` asserted only after
       ``rst_n`` was released
     - 400
     - 15

A third of the runs of each order held each reset at exactly its minimum
length, and a quarter asserted both at once. Every failure of the second
order was a commit load on the first edge after the compute reset, which
cleared the active set's reset flag and loaded the shadow registers'
power-up contents. Metastability is not modelled.

The order is sufficient by the following bound. The ring reset is active from
the third ring edge after ``ring_rst_n`` falls at the latest (12 ns) and
clears the commit request on that edge. The compute side sees the request
low three ``clk`` edges later (14.8 ns), while the compute reset, asserted no
earlier, stays active for at least 24 ``clk`` cycles (22.4 ns) after
``rst_n`` falls.

Commit busy and the age of the mirror
=====================================

Each synchronised line acts on the third or fourth edge of the receiving
clock after it changes, the fourth when its first flop goes metastable. Four
``clk`` periods (3.74 ns) are shorter than one ring period, so the compute
side always answers before the next ring edge.

- Busy: the ``COMMIT`` write on ring edge E raises the request. The ring side
  sees the acknowledge on E+3 or E+4, sees it low 3 or 4 edges later and
  waits for a fresh snapshot from E+6 to E+8. A status round takes 6 to 8
  ring edges, and a request raised on the edge that starts the wait is not
  fresh, so the last fresh snapshot arrives by E+20. Without metastability
  the wait starts at E+6 and the fresh snapshot arrives 4 to 9 edges later,
  from E+10 to E+15.
- Mirror: a snapshot is taken at least two ``clk`` periods after the request
  rises on ring edge R, is copied at R+3 or R+4 and is replaced 6 to 8 edges
  later, and a read on the replacing edge still returns the old copy. It is
  therefore at most 12 ring periods less 2 ``clk`` periods old (46.1 ns), and
  at most 34.1 ns without metastability.

A Verilator run of the RTL at the rated periods (no metastability), with 200
commits at random gaps for each of six ring phases, gave busy clearing 10 to
15 ring edges after the edge that executed the ``COMMIT`` write and a
largest mirror age of 34.1 ns at a read, as derived.

Not run
=======

The acquisition figures have no carrier frequency offset or linewidth. The
``SLICE_LEVEL`` 0 sequence ran at 5 LSB of noise only. Busy and the mirror
age with a metastable synchroniser rest on the derivation above.
