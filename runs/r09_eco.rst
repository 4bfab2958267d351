======================================================
r09: ECO stage on the routed r06 database
======================================================

The input of this run is the routed database of r06 (commit 69246de), not
the database of run r08, which needed no ECO, so its figures stand only for
the stage itself.

``make eco`` ran on a copy of the r06 results (``1_synth.v``,
``5_route.odb``, ``5_route.sdc``, ``6_1_fill.odb``, ``6_1_fill.sdc`` and
``6_final.spef``), with the router on four threads::

    make eco ECO_FROM=<copy of the r06 results> ECO_WORK=<own folder> FLOW_CORES=4

``ECO_FROM`` names the folder that the stage reads and ``ECO_WORK`` the one
that takes its results, logs, reports and stamp. Without them the stage
reads the main flow's results, as before.

Cause
=====

Run r07 stopped after three passes at 889 violations. The first pass report
of this run's first trial, which kept the stage's placement and routing
unchanged apart from the fill, held 882 violations, and 723 of them were
spacing markers of clock nets on M1 and M2, at their own pins all over the
die::

    [INFO DRT-0199]   Number of violations = 882.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      250    467      0      2      0      2      0      0      0      6
    Short                0     13      3     16      2     11      0     14      0     28

The clock tree gives its 291 nets a double-spacing rule. Read back from the
database, those wires break their own rule where they reach the pins, which
the router had accepted when it laid them. In its first passes the router
holds every net that kept its wires, so it cannot mend them, and the later
passes would tear up the clock tree. r07 also took out every filler before
routing and placed them all again afterwards.

Fix
===

``flow/eco_fix.tcl`` now changes only what the ECO needs:

- New cells go on sites that fillers hold, nearest their target, and only
  the fillers under them are removed. The sites left open are refilled, and
  the stage stops if a new filler lies outside them.
- Global routing runs incrementally, and only the touched nets lose their
  wires. The stage stops if any other signal net is left without wires.
- The spacing rules of the clock nets are lifted for the ECO route and put
  back after it, so the router checks those nets against the default rules
  that the DRC deck also applies.
- The router writes a violation report after every pass (debug level
  ``DRT report``), and the log has one line per pass. The stage stops unless
  the last pass and the router both count zero.
- Each round ends with an extraction of the whole block, and the hold margin
  is judged on those wires. A pin still under the margin gets a buffer in
  the next round, three rounds at most.
- A ``scan_out`` port already driven by a buffer alone is left as it is, and
  when nothing is under the margin the stage passes its input on unchanged.

Results
=======

The run of the script above on the r06 copy had not finished when this
record was written, so the stage has no measured convergence yet. Run r08
left nothing for it to fix: its hold and port-buffer checks passed in the
main flow.

What failed or was not checked
==============================

The stage was not run to its end on either database, and its pass with
nothing to do was not seen.
