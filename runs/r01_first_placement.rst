=====================================
r01: first synthesis and placement
=====================================

The first full-size pass took the RTL at ``LANES = 2`` through synthesis,
floorplan and placement with four threads (flow notes, runs 1 to 7).

Synthesis
=========

Yosys's own Verilog reader stopped on a signed constant in
``cpr_derot``::

    rtl/cpr_derot.sv:72: syntax error, unexpected TOK_CONSTVAL

The flow now reads the RTL through slang. The two quarter-wave tables were
then inferred as 256 x 18 ROMs and stopped the memory size check, so they are
mapped to logic. With the adder map left empty and the clock gates kept,
synthesis gave 75,964 cells and 9,530 um2 including the four macros. The
smoothing filter alone is 22,040 cells.

Floorplan
=========

``place_macro`` does not snap to the rows (FLW-0963), so the macro script
puts each macro on a 2.16 um grid that meets both the M4 tracks and the row
boundaries. A grid with M8 and M9 straps straight over the M6 straps could
not repair its channels (PDN-0179) or left VSS unjoined (PSM-0069). Sparse M7
straps at 21.6 um with the deck's cut pitches joined both nets, and
``check_power_grid`` passed on VDD and VSS.

Placement
=========

Binding the data-flow regions made global placement diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent.

The regions are now computed and reported, and bind only with
``CPR_REGIONS=1``. The end caps east of each macro then failed the legality
check (DPL-0033), because the macro's width and halo are not whole sites. The
row start east of a macro is now snapped to a site.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells placed (no taps)
     - 74,929
   * - cell area
     - 9,402 um2
   * - core
     - 166.86 x 111.51 um at 54%
   * - setup WNS / TNS at SS
     - -14.27 ps / -77.0 ps
   * - hold WNS at FF, before the clock tree
     - -16.75 ps
   * - SLVT share
     - 26.8%
   * - compute scan chains
     - 8 of 501 or 502 flops

The worst paths end at the cycle-2 decision registers (sum, round, saturate
and slice) and at the cycle-16 weight products. The SLVT share and the chain
lengths miss their targets, which runs r03 and r04 take up. Timing was read
with estimated parasitics and ideal clocks.
