==========================================
r03: scan chain length and threshold mix
==========================================

Run r01 left 4,016 compute flops, so eight chains held 501 or 502 each
against the limit of under 500, and 26.8% of the cells were SLVT against 25%.

Flops
=====

Two banks held flops that served nothing. The smoothing sum ``F`` was
registered in full although the smoothed CORDIC reads ``F >>> 8`` (16 flops),
and each of the four final derotators held its own copy of one estimate. The
lanes of one polarization sit in neighbouring row bands, so they now share one
estimate register (40 flops fewer). The bench passes unchanged (commit
bf32725). Placement then stitched the chains as::

    [INFO FLW-0951] scan chain 0: 494 flops
    ...
    [INFO FLW-0951] scan chain 7: 494 flops
    [INFO FLW-0951] scan chain 8: 164 flops

Thresholds
==========

A synthesis with LVT and RVT only (no SLVT) placed 86,115 cells at a WNS of
-141 ps, so SLVT stays in the mix. Most SLVT cells sit on paths with large
margins, where synthesis chose them for small gains. ``flow/vt_recover.tcl``
moves SLVT cells back to LVT, which has the same footprint, in rounds from the
largest margin down, and undoes a round's cells that lose setup slack. On the
placed database (slow corner, estimated parasitics) the first round was
enough::

    [INFO FLW-0970] SLVT cells before recovery: 20909 of 75032
    [INFO FLW-0971] margin 150 ps: 4892 cells to LVT, SLVT now 21.3%, WNS -1.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r03
   * - compute flops per chain
     - 501, 502
     - 494
   * - placed standard cells
     - 74,929
     - 75,324
   * - setup WNS / TNS at SS
     - -14.3 ps / -77.0 ps
     - -1.7 ps / -3.6 ps
   * - SLVT share after placement
     - 26.8%
     - 27.8%
   * - SLVT share after recovery
     -
     - 21.3% (trial on the placed database)

The placement stage now runs the recovery before its legality checks (run
r04, commit bd45e31)::

    [INFO FLW-0970] SLVT cells before recovery: 21747 of 75261
    [INFO FLW-0971] margin 150 ps: 6001 cells to LVT, SLVT now 20.9%, WNS -22.1 ps

The placed design of r04 holds 23.7% LVT, 55.4% RVT and 20.8% SLVT cells. Its
worst path runs from the active weight registers in the north strip through a
fanout of 29 into a weight product (-22.1 ps), which the repair after the
clock tree must take up. The flow must run the recovery again after the
repairs that follow the clock tree and routing, since those add cells. That is
not wired in yet.

Placement readings
==================

``runs/layout.png`` shows the placed cells and ``runs/congestion.png`` the
estimated routing congestion (RUDY) of this placement. The macro column sits
at 75 to 80% of the width with its pin channels to the east. Congestion is
40 to 80% over most of the core, with one warmer area in the northwest
quadrant where the history and the running sum meet the input band. Global
routing has not run yet, so no overflow figure exists.
