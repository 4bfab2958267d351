=============================================
r05: first power reading on the placement
=============================================

Standard-cell power of the placed database of r04 (commit bd45e31) at the
typical corner (TT, 0.7 V, 25 C), with parasitics estimated from placement
and the activity of the testbench's ``workload``, ``partial`` and ``idle``
runs simulated on the placed netlist in Icarus (``make check-power``). Each
window is cut to its first 1,500 cycles, because Icarus traces about three
full-load cycles a second. Macros are left out.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - share of full load
     - limit
   * - full
     - 31.770
     -
     -
   * - partial, ``WINDOW`` 16
     - 16.934
     - 53.3%
     - 60%
   * - partial, ``WINDOW`` 15 (odd, reported)
     - 18.775
     - 59.1%
     - 60%
   * - idle
     - 0.430
     - 1.4%
     - 15%

The odd window runs the causal chain at full rate and costs about six points,
near the plan's five. The same run read 20.8% SLVT cells and 99.5% of flops
behind clock gates (``make check-share``), and shifted a walking and a
pseudo-random pattern through all nine chains without a mismatch
(``make check-scan``). Verilator could not trace the bench
(an internal error in V3Localize), so the activity comes from Icarus. The
figures must be read again on the routed database with extracted parasitics.
