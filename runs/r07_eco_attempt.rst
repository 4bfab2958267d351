===================================
r07: ECO on the routed database
===================================

``make eco`` (``flow/eco_fix.tcl``, ``mk/eco.mk``) copies the routed and
filled database of r06 into the variant ``eco``, reads the extracted
parasitics per corner, and fixes the two misses of r06 that need no new
floorplan:

- a ``BUFx2_ASAP7_75t_L`` between each ``scan_out`` port and the last flop of
  its chain (9 cells); only the port moves to the buffer, because that flop
  also feeds functional logic and the slow corner has 10 ps of setup margin;
- hold buffers on every macro input whose fast-corner hold slack is under
  10 ps, with the constraint derates, in rounds until none is left (42 cells)::

      [INFO FLW-0984] hold round 1: 29 macro pins under 10 ps
      [INFO FLW-0984] hold round 2: 13 macro pins under 10 ps
      [INFO FLW-0984] hold round 3: 0 macro pins under 10 ps

Every other cell was locked during legalization, so only the 51 new cells
moved (at most 9 um), and 89 nets were rerouted. Before routing, with the new
nets unextracted, the timer read a hold WNS of +7.1 ps at FF and a setup WNS
of +10.1 ps at SS.

Detailed routing did not converge. Each pass swept the whole die at four
threads in about 20 minutes::

    [INFO DRT-0199]   Number of violations = 1026.
    [INFO DRT-0199]   Number of violations = 891.

The run was stopped in the third pass at 889 violations, so the variant has
no final database and sign-off could not judge it. Where the violations lie
is not known, because the router wrote no report before it ended. The next
attempt should let the router write a report after each pass and allow about
70 minutes. Nothing of this run is used by the sign-off figures of r06.
