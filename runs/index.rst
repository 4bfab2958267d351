====
Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 28 ps uncertainty; before the clock tree the
clocks are ideal and parasitics are estimated from placement. The macro
timing rests on the typical-only view, so every figure is an estimate until
sign-off timing. ``layout.png`` is written by ``make layout-image`` from the
ECO database if one is built, else from the final or the placed database.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - r01
     - 4a8a7b6
     - 2
     - detailed placement
     - -14.3
     - -77.0
     - -16.8 (FF, before the tree)
     - not routed
     - not routed
     - 74,929
     - 9,402
   * - r02
     - 4a8a7b6
     - 1
     - detailed placement
     - -17.1
     - -39.0
     - not read
     - not routed
     - not routed
     - 58,281
     - not read
   * - r03
     - bf32725
     - 2
     - detailed placement
     - -1.7
     - -3.6
     - not read
     - not routed
     - not routed
     - 75,324
     - not read
   * - r04
     - bd45e31
     - 2
     - detailed placement, threshold recovery
     - -22.1
     - -89.6
     - -16.6 (FF, before the tree)
     - not routed
     - not routed
     - 75,553
     - 9,928
   * - r05
     - bd45e31
     - 2
     - power, scan and share checks on the r04 placement
     - -22.1
     - -89.6
     - not read
     - not routed
     - not routed
     - 75,553
     - 9,928
   * - r06
     - 69246de
     - 2
     - GDS, full sign-off
     - +10.1
     - 0
     - -1.9 (FF)
     - 0
     - 0
     - 78,571
     - 9,756
   * - r07
     - 69246de
     - 2
     - ECO, detailed route stopped at 889 violations
     - +10.1 (before routing)
     - 0
     - +7.1 (FF, before routing)
     - 0
     - 889
     - 78,622
     - not read
   * - r08
     - 924bd22
     - 2
     - GDS, full sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 79,188
     - 9,815
   * - r09
     - 69246de
     - 2
     - ECO stage on the r06 database, not finished
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - r10
     - 69246de
     - 2
     - power reconciliation and WINDOW ranking on the r06 database
     - +10.1
     - 0
     - -1.9 (FF)
     - 0
     - 0
     - 78,571
     - 9,756
   * - r11
     - 47bbec4
     - 2
     - GDS from placement, full sign-off, SIGNOFF PASS; power split
     - +4.2
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 79,188
     - 9,815
   * - r12
     - 5e14c7b, f3f3358
     - 2
     - release 1.0: clean checkout to GDS, ``--release``, SIGNOFF PASS
     - +2.5
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 79,188
     - 9,815
   * - r13
     - 69246de (database), 2043501 (ECO stage)
     - 2
     - ECO stage on the r06 database, two rounds, clean
     - +10.1
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 78,629
     - not read
   * - r14
     - 91927a8 (runs A and B)
     - 2
     - stages run twice from one database; two clean builds compared up
       to global route
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 79,188
     - not read
   * - r15
     - 91927a8 (release database), ed3f636 (ECO eco1)
     - 2
     - clean-checkout build to GDS (release database) and ECO eco1 on it,
       sign-off of both
     - -3.3 (release), +8.4 (eco1)
     - -3.3 (release), 0 (eco1)
     - +8.9 (FF, both)
     - 0
     - 0
     - 79,188 and 79,344
     - 9,815 and 9,831
   * - r16
     - 91927a8 (A, B), fe62221 (C; B's final stage, ECO and views)
     - 2
     - cause of the parted routes found; three clean builds compared stage by
       stage; final-stage setup swap; ECO eco1 on B and C; sign-off of both
       and own checks on C
     - +10.9 (release), +8.4 (eco1)
     - 0
     - +8.9 (FF, both)
     - 0
     - 0
     - 79,188 and 79,344
     - 9,815 and 9,831
   * - r17
     - 49da485 (R, S), 21cebba and 4459d25 (R2, S2)
     - 2
     - cause of builds that part between machines found in the placer's kept
       repair; two clean builds under different paths and environments
       compared stage by stage; R2 to GDS and sign-off of its release
       database (fails ``electrical``); eco1 on R2 stops at 850 route
       violations
     - +4.1 (R2 release, after the final swap)
     - 0
     - +2.5 (FF, R2 release)
     - 0
     - 0
     - 78,988 (R2 release)
     - 10,011 (R2 release)
   * - r18
     - 49541ff
     - 2
     - cases for the two eco1 mutant survivors; mutants, bench and coverage
       of both configurations
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not read
     - not read
   * - r19
     - d3be036 (build C of r16)
     - 2
     - cause of the ``WINDOW`` 3 miss measured on release 1.1's ECO
       database, what-if swaps
     - +8.4 (eco1, before the swaps)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 79,344
     - 9,831
   * - r20
     - 21cebba (R2's placement)
     - 2
     - gating point and smaller tap tree tried at the clock-tree stage
     - 0 (after the stage's repair, estimated)
     - not read
     - +10.0 (FF, estimated)
     - not routed
     - not routed
     - 77,898 to 78,108
     - not read
   * - r21
     - 6abdf9a (R3, S3 flow), 29ce90a (eco1)
     - 2
     - slew repair to 80% after the global-route stage; eco1's swap on the
       extracted wires in its own session and its rerun after DRT-1231;
       builds R3 and S3 to GDS with eco1, views compared; sign-off of both
       configurations
     - +8.3 (eco1), +4.8 (release)
     - 0
     - +2.0 (FF, shift, eco1)
     - 0
     - 0
     - 79,358 (eco1)
     - 10,057 (eco1)
   * - r22
     - 37d5489
     - 2 (model also at 4)
     - reference-model and RTL simulation runs for the figures of the
       documents: acquisition, CORDIC error, power-up order, commit busy
       and mirror age
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not read
     - not read
