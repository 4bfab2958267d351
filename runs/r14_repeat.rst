=================================
r14: a rebuild that repeats
=================================

Runs r11 and r12 built the committed inputs and routed them differently, so
the Liberty arcs of ``eq_valid`` and ``eq_frame`` moved by up to 3.4 ps and
sign-off's ``rebuilt`` check failed. A third clean build differed again. This
record finds where builds part and whether a stage repeats.

Stages run twice from one database
==================================

Each stage was run again on this machine from one input database of r12,
in runs side by side, with the flow's settings. The stage logs print the
SHA-1 of each ``.odb`` file, but those bytes differ between runs even where
the design does not, so every result was compared by the DEF and Verilog that
OpenROAD writes from it.

.. list-table::
   :header-rows: 1

   * - stage, input
     - runs
     - ``.odb`` bytes
     - DEF
   * - global placement from ``3_2_place_iop.odb``, 8 threads
     - two
     - differ
     - identical
   * - global placement from ``3_2_place_iop.odb``, 1 thread
     - two
     - identical
     - identical, and equal to the 8-thread runs and to r11 and r12
   * - clock tree and its repair from ``3_place.odb``, 8 threads
     - two
     - identical
     - identical
   * - global route from ``4_cts.odb``, 8 threads
     - two as usual, two with address-space randomization off
       (``setarch -R``)
     - differ
     - identical, ``route.guide`` identical in all four (870,735 lines)

Two clean builds
================

Two clean checkouts of commit 91927a8 were built into empty folders (run A
to GDS, run B to global route). Run A was also compared with r12, whose
inputs differ from it only in the placement thread count.

.. list-table::
   :header-rows: 1

   * - stage DEF
     - r11
     - r12
     - A
     - B
   * - ``3_3_place_gp``
     - ``4344b336``
     - ``4344b336``
     - ``4344b336``
     - ``4344b336``
   * - ``3_4_place_resized``
     - ``abcc53c3``
     - ``447f147a``
     - (``.odb`` as B)
     - (``.odb`` as A)
   * - ``4_1_cts``
     - ``8204aba3``
     - ``d84b3373``
     - ``d84b3373``
     - (``.odb`` as A)
   * - ``5_1_grt``
     - ``4d14ec89``
     - ``c209781e``
     - ``c209781e``
     - ``c209781e``
   * - ``5_2_route``
     - ``616f35ec``
     - ``89180fd5``
     - ``bdcaa7f2``
     - not run

Everything up to the global route repeats: r12, A and B agree in every DEF
and in the guides. Run r11 parts from them at the resize step after global
placement; it was started from an earlier placement of the same RTL, so its
inputs were not those of r12. The detailed router then parts: from the same
``5_1_grt`` database r12 and A begin with 18,420 and 18,605 violations and end
with different routes. The detailed router is the stage that does not repeat.
A, routed this way, misses setup by 3.26 ps on one weight multiplier path
(``u_cfg_xfer/active_weights[73]`` to ``u_wiener/gen_tap[9].tap_product_q[22]``),
where r12 met it by 2.5 ps.

What changed and what is open
=============================

The flow runs global placement on one thread (commit 2a043b7). That change
rested on the ``.odb`` bytes alone and is not needed, since the DEF is the
same at eight threads. It costs about a minute and is kept, because release
1.1 was built with it. (Run r16 corrects this: at eight threads the placement
is the same but the database's tables are not, the resize step then numbers
its new nets differently, and the detailed router follows the net order. One
thread is what makes the route repeat.) Only the comment above it in ``mk/flow.mk`` changed
after run A, so run A's stage stamps were renamed to the new key instead of
rebuilding stages whose inputs differ in that comment alone.

Detailed routing at eight threads was not made to repeat. A route takes an
hour and 24 GB, so two could not run side by side, and no second detailed
route from one database was made in this session. The arcs of ``eq_valid``
and ``eq_frame`` follow the routes of those inputs' nets to their port
buffers and on to the input registers, so a flow change that fixes those
routes (port buffers placed at the pins and their nets routed ahead of the
rest) is the next step. Until then a clean rebuild is expected to fail
``rebuilt`` on those two inputs, and to land anywhere within a few ps of
setup. The committed views come from run A.
