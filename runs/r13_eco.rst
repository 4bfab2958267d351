==========================================
r13: ECO stage on the routed r06 database
==========================================

The ECO stage of commit 2043501 was run to its end on a copy of the routed
database of run r06 (commit 69246de). That database had nine unbuffered
``scan_out`` ports and hold at FF of -1.9 ps on four macro data pins. The database of the release needs no
ECO, so this run stands only for the stage itself::

    make eco ECO_FROM=<copy of the r06 results> ECO_WORK=build/eco_r06 FLOW_CORES=4

Cause of the earlier stop
=========================

Run r09's trial finished its first round cleanly and crashed in the second::

    Error: checkConnectivity break, net ring_in_data[0]
    Segmentation fault

The first round had written its database after the whole-block extraction.
The extractor rewrites the wires of some 16,700 nets into its own order, and
the router of the next round read them as broken nets. Each round now writes
its database before it extracts, and the extraction serves only to judge the
hold margin.

Results
=======

Two rounds, 70 minutes at four threads, router peak about 23 GB:

.. list-table::
   :header-rows: 1

   * - round
     - inserted
     - route passes (violations)
     - hold WNS at FF after extraction
     - macro pins under 10 ps
   * - 1
     - 9 scan-output buffers, 42 hold buffers (89 nets touched)
     - 163, 4, 3, 0
     - +5.93 ps
     - 7
   * - 2
     - 7 hold buffers (14 nets touched)
     - 41, 3, 2, 0
     - +7.05 ps
     - 0

New cells went only on filler sites within 9.0 um of their targets, and no
untouched net lost its wires. Setup at SS stayed at +10.1 ps.

``signoff run signoff/cpr.toml -D results=build/eco_r06/results/asap7/cpr/eco
--only parasitics,slack,electrical,routing,lvs,drc`` on the result passed all
six groups (``SIGNOFF PARTIAL``, 6 passed): hold +7.1 ps at FF in both
modes, setup +10.1 ps at SS, ``port_buffers`` with no port missing a buffer,
routing, LVS and DRC (41 of 204 windows) clean. The other groups were not run,
and IR would fail on r06's old grid.

With nothing to fix (run r11), the stage passes its input on unchanged.
