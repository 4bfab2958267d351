=================================
r14: a rebuild that repeats
=================================

Runs r11 and r12 built the same committed inputs and routed them
differently, so the Liberty arcs of ``eq_valid`` and ``eq_frame`` moved by up
to 3.4 ps and sign-off's ``rebuilt`` check failed. The routes were first seen
to differ in the global router's guides. This record finds where the two
builds part and what makes a stage repeat.

Where the builds part
=====================

Each stage log of the flow ends with the SHA-1 of the database that it wrote.
The two builds agree up to the I/O placement and part at global placement:

.. list-table::
   :header-rows: 1

   * - stage database
     - r11 (``/work/main``)
     - r12 (clean checkout)
   * - ``1_synth``
     - ``a0945293``
     - ``a0945293``
   * - ``2_4_floorplan_pdn``
     - ``73fc5844``
     - ``73fc5844``
   * - ``3_2_place_iop``
     - ``73fc5844``
     - ``73fc5844``
   * - ``3_3_place_gp``
     - ``8af44a8c``
     - ``556ee671``
   * - ``4_1_cts``
     - ``85faf63e``
     - ``f9f95eba``
   * - ``5_1_grt``
     - ``3633ced5``
     - ``b0ec151c``

Each stage was then run again on this machine from one input database of
r12, in runs side by side, with the flow's settings:

.. list-table::
   :header-rows: 1

   * - stage, input
     - runs
     - result
   * - global route from ``4_cts.odb``, 8 threads
     - two as usual, two with address-space randomization off
       (``setarch -R``)
     - ``route.guide`` identical in all four (870,735 lines), DEF and
       Verilog of ``5_1_grt.odb`` identical
   * - global placement from ``3_2_place_iop.odb``, 8 threads
     - two
     - two different databases (``8cda3895``, ``c6b27f34``)
   * - global placement from ``3_2_place_iop.odb``, 1 thread
     - two
     - identical databases (``c0489030``)
   * - clock tree and its repair from ``3_place.odb``, 8 threads
     - two
     - identical databases, equal to r12's own (``f9f95eba``)

The global router repeats exactly, with or without address randomization, so
its guide order follows its input. The ``.odb`` files of the four global
routes differ in their bytes but not in their DEF or netlist. Global
placement at eight threads gives a different result on every run, and the
difference carries through every later stage. At one thread it repeats.

Fix
===

The flow runs the three global placement steps on one thread and every other
stage at eight, as before. Global placement took 356 s and 362 s at one thread
against 525 s and 527 s at eight in these runs, because the machine was shared;
alone, r12 took 244 s at eight.

Not yet shown
=============

Detailed routing was not run twice from one database, because one run takes
an hour and 24 GB. Two clean-checkout builds of the fixed flow, compared by
their DEF and views, are the test of the whole flow.
