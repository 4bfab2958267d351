==============================
r02: choice of the lane count
==============================

``LANES`` is set to the legal value whose placed cell count comes nearest
50,000, among the values that keep the throughput of four symbols a cycle.
Both trials below used the same flow and RTL, four threads, and stopped after
detailed placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed standard cells
     - setup WNS at SS
     - symbols per cycle
   * - 1
     - 59,185
     - 58,281
     - -17.1 ps
     - 2
   * - 2
     - 75,964
     - 74,929
     - -14.3 ps
     - 4
   * - 4
     - not run
     - about 107,000 (two more lanes per polarization at about 8,000 cells each)
     - not run
     - 8

``LANES = 1`` places nearest 50,000 but delivers two symbols a cycle, which
misses the throughput of four symbols and one estimate a cycle and the
specification's goal on ``bench_symbols_per_cycle``. ``LANES = 2`` is
therefore the value, and the DSP keeps 28 slices. It places about 25,000
cells (50%) above the planned 50,000. The excess is in the arithmetic, not in
added logic: eight derotators at about 3,300 cells each, the smoothing filter
at 22,000 and two CORDICs at 9,000 each.
