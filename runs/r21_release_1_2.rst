=======================================================
r21: slew margin, the ECO route's resume, and build R3
=======================================================

Build R2 of run r17 left two faults that kept release 1.2 from sign-off: 40
pins over the slew limit on the release database, and an eco1 route that
stopped at 850 violations. This record gives the cause and the fix of each,
then the release build R3 of the new flow and a second clean build S3 under
the conditions of run r17. The full-load power of the new flow is measured
here for the first time.

Slew on the extracted wires
===========================

On R2's global-route database the estimate put the pins that failed at
sign-off below the limit, so the stage's repair left them alone::

    u_runsum/_2007_/A2   318.4 ps estimated, 335.8 ps extracted
    u_runsum/_1672_/C1   318.4 ps estimated, 335.6 ps extracted
    clone14178/A         286.5 ps estimated, 335.6 ps extracted

The estimate runs 5 to 17% low on long, heavily loaded nets, and the
stage's timing repair (cloning and rebuffering) comes after its slew repair.
The global-route stage now ends with a repair of every net to 80% of its slew
and capacitance limits on the same estimate, then a hold repair, because the
new buffers speed their nets up (``flow/route_repair.tcl``). On R2's
database this buffered 98 nets with 207 buffers, resized 15 cells and added
7 hold buffers. Setup stayed at -30.37 ps on the estimate, hold went from
2.62 back to 10.01 ps, and the three pins above read 32, 181 and 32 ps. The
repair stops with RSZ-3006 on a net whose load is dont_touch (the scan-out
port buffers), so the nine nets into those buffers are held during it.

ECO route after DRT-1231
========================

eco1 on R2 stopped in its first route pass on a pin of an untouched net::

    [ERROR DRT-1231] Pin u_history/gen_entry\[8\].data_i\[1\]$_DFF_P_/SE does not have access point

A checkpoint written after that error held no wire at all (79,040 of 79,040
signal nets without wires): the router takes every wire out of the database
when it starts, and does not put them back when it stops on an error. The
second route of run r17, in the same session, therefore routed against the
objects of the first and stuck at 850 violations. Run r17's reading, that
the new cells sat where the rebuilt placement left too little room, does not
hold.

A first fix resumed the route in a fresh session from a checkpoint written
before the router started (commit 6abdf9a). On R2 and on R3 the resumed
route counted no violation after four passes, but sign-off of R3's ECO
database failed ``drc``, ``lvs`` and ``routing``: 23,383 minimum-area
violations on M2, 14,873 missing V1 enclosures, thousands of corner-spacing
violations and five wires missing from the GDS. Against the release
database the wires of 79,096 nets had changed, nearly all to fewer than half
their former entries, where release 1.1's ECO changed 453. A second fix that
runs the whole eco again instead of resuming (commit 85f9f78) routed exactly
as the resumed one did (1,541, 135, 60 and 0 violations) and left the same
79,096 changed nets, so the resume was not the cause.

The cause is the swap on the extracted wires at the end of eco1. The
extractor rewrites the wires of every net in memory (loading R3's release
database, extracting and writing it again changed 79,098 nets), and eco1
wrote the database again after that whenever its SLVT swap found a path. It
found 104 on R3 and 77 on R2, and none in release 1.1, which is why release
1.1 was clean. The release's final stage already runs its swap in a session
of its own on the database as routed. eco1 now does the same
(``flow/eco1_timing.tcl``, commit 29ce90a). The rerun of the whole eco after
DRT-1231 is kept, because it needs no checkpoint.

Build R3
========

R3 was built by make in the working checkout from an empty build folder,
with the flow inputs of commit d74743d, and its eco1 ran at commit 29ce90a. Its databases are byte-identical to R2's up to the clock tree, as
expected, since only the global-route stage changed.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (run r17)
     - R3
   * - global-route stage repairs
     - 77 slew buffers, 60 hold buffers
     - the same, then 207 slew buffers and 7 hold buffers at 80%
   * - detailed route, violations after each pass
     - 18,878, 2,094, 1,247, 32, 4, 4, 0
     - 19,294, 1,976, 1,204, 24, 4, 4, 0
   * - final stage, before and after the swaps
     - setup -15.58 to +4.07 ps (76 cells), hold -0.54 to +1.99 ps
     - setup -9.60 to +4.79 ps (49 cells), hold -0.83 to +1.68 ps (1 cell)
   * - sign-off of the release database, slew worst (SS / FF)
     - 0.359 ns, 40 pins over at SS
     - 0.259 / 0.277 ns, none over
   * - sign-off setup / hold
     - +4.07 / +2.47 ps
     - +4.79 / +2.10 ps
   * - IR drop VDD / VSS
     - 1.58%
     - 1.578% / 1.511%
   * - cell area
     - 10,011 um2
     - 10,040 um2

``signoff run signoff/cpr.toml --record`` on R3's release database gave 28
passed and failed only ``electrical`` on its pending entry, which no longer
matched anything, so the entry was removed.

eco1 on R3 stopped once on DRT-1231 (``u_derot_tent\[1\]/_5216_/B``) and
was clean in its second session after four passes (1,541, 135, 60 and 0
violations). It swapped 21,094 SLVT cells for LVT and 1,790 loop cells for
RVT, and its swap on the extracted wires took 104 cells to SLVT (setup
-23.33 to +8.33 ps, hold +1.62 ps). Against the release database 467 nets
changed their wires.

.. list-table:: Sign-off of build R3
   :header-rows: 1

   * - configuration
     - ``--record``
     - setup SS / hold FF
     - IR drop VDD / VSS
     - other figures
   * - ``cpr`` (release database)
     - 28 passed, ``electrical`` failed on its stale pending entry only
     - +4.79 / +2.10 ps
     - 1.578% / 1.511%
     - worst slew 0.277 ns (FF), cell area 10,040 um2
   * - ``cpr_eco1`` (ECO database)
     - 29 passed, ``routing`` failed on its stale pending entry only
     - +8.33 / +2.04 ps
     - 1.578% / 1.511%
     - 156 cells added, 3,140 resized, 919 nets rerouted, frozen items
       unchanged, mutants 93.3% / 100%

Both stale entries were removed, and ``signoff run --release`` then gave
``SIGNOFF PASS cpr: 30 passed`` and ``SIGNOFF PASS cpr_eco1: 31 passed``.

The own checks on R3's ECO database (``make own-checks-eco1``) passed the
floorplan, gating (frozen and eco1 rules), eco1 equivalence, four-state
reset, clock (insertion 307.5 ps and skew 59.4 ps at SS), scan (9 chains,
4,116 flops), share (SLVT 21.1%, 99.5% of flip-flops gated) and view checks
(LEF, Liberty at SS and FF, SPEF), and failed the power check (below). The
build disk filled while the first power check and both release runs were
running, which stopped them; the power, share and view checks and both
release runs were run again to the end.

Build S3
========

S3 is a clean clone of commit 6abdf9a in a folder 46 characters deeper,
built under ``env -i`` with another home folder, and its eco1 ran at commit
29ce90a as R3's did. Against R3:

- Every database from synthesis to the clock tree is identical byte for
  byte. From the global route on the ``.odb`` bytes differ, as the
  ``5_1_grt`` bytes did in run r17, but the route took the same violations
  after every pass, the final DEF and the ECO's DEF are identical, and so are
  the SPEF files but for their date line.
- The release views and the eco1 views (LEF, Liberty at SS and FF, late and
  min, and the netlist) are identical byte for byte to R3's, which are the
  committed ones.
- eco1 stopped on the same pin and routed the same way in its second
  session.

Power of the new flow
=====================

``make check-power`` on R3's ECO database gave ``POWER FAIL``: full load
37.876 mW, idle 3.14%, and partial load over 60% at ``WINDOW`` 3 (60.96%),
5 (60.69%) and 7 (60.24%). Release 1.1 read 37.085 mW and missed only
``WINDOW`` 3 (60.17%), with ``WINDOW`` 5 at 59.93%. The odd windows keep the
causal loop busy on every edge (run r19), so they sit closest to the limit,
and the new flow moved three of them over. Every other window and the
testbench's partial run are met. The split by group and unit at every window is in ``runs/r21_power_split.txt``
(release 1.1's is in run r15). The columns below are those that decide.

.. list-table:: Standard-cell power of the ECO database of R3 by group, mW at TT (``make check-power``)
   :header-rows: 1

   * - group
     - full
     - idle
     - W3
     - W5
     - W7
     - W16
   * - clock tree above the gates
     - 0.694
     - 0.694
     - 0.694
     - 0.694
     - 0.694
     - 0.694
   * - clock gates
     - 0.218
     - 0.062
     - 0.210
     - 0.210
     - 0.210
     - 0.210
   * - clock tree below the gates
     - 4.961
     - 0.014
     - 2.594
     - 2.594
     - 2.594
     - 2.359
   * - flip-flops
     - 8.526
     - 0.040
     - 4.638
     - 4.627
     - 4.625
     - 4.246
   * - combinational logic
     - 23.246
     - 0.029
     - 14.711
     - 14.621
     - 14.452
     - 12.333
   * - taps and fill
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - leakage, every cell
     - 0.231
     - 0.351
     - 0.243
     - 0.243
     - 0.243
     - 0.245
   * - standard cells
     - 37.876
     - 1.189
     - 23.089
     - 22.988
     - 22.817
     - 20.088
   * - macros (not in the ratios)
     - 23.532
     - 23.532
     - 23.643
     - 23.643
     - 23.643
     - 23.643

.. list-table:: The twelve largest units, mW at TT
   :header-rows: 1

   * - unit
     - full
     - idle
     - W3
     - W5
     - W7
     - W16
   * - u_wiener
     - 8.114
     - 0.127
     - 3.615
     - 3.615
     - 3.582
     - 3.627
   * - u_derot_tent[*]
     - 5.768
     - 0.073
     - 3.268
     - 3.226
     - 3.185
     - 2.969
   * - (clock tree)
     - 5.658
     - 0.713
     - 3.291
     - 3.291
     - 3.291
     - 3.057
   * - u_derot_final[*]
     - 5.530
     - 0.083
     - 3.098
     - 3.082
     - 3.055
     - 2.846
   * - u_cordic_causal
     - 3.118
     - 0.025
     - 3.590
     - 3.554
     - 3.547
     - 1.720
   * - u_cordic_smooth
     - 2.545
     - 0.038
     - 1.445
     - 1.447
     - 1.422
     - 1.410
   * - u_history
     - 1.912
     - 0.013
     - 1.157
     - 1.159
     - 1.171
     - 1.191
   * - u_corr
     - 1.698
     - 0.010
     - 0.886
     - 0.886
     - 0.887
     - 0.886
   * - u_delay
     - 1.576
     - 0.057
     - 1.051
     - 1.051
     - 1.050
     - 1.050
   * - u_in
     - 0.505
     - 0.003
     - 0.277
     - 0.277
     - 0.277
     - 0.277
   * - gen_out[*]
     - 0.402
     - 0.004
     - 0.218
     - 0.218
     - 0.217
     - 0.218
   * - u_runsum
     - 0.381
     - 0.007
     - 0.581
     - 0.595
     - 0.564
     - 0.390

Against release 1.1's ECO database (run r16) full load rose by 0.79 mW:
combinational logic +0.57, flip-flops +0.11, the tree below the gates +0.09
and leakage +0.03 mW. By unit the largest rises are the delay line
(+0.4 mW), the final derotators and both CORDICs.


The full-load rise does not come from the sizes of the resize step's
buffers. From R3's ``3_3_place_gp.odb`` the resize step and the setup repair
after it were run again with ``BUFx16f`` and ``BUFx24`` barred, and with
every buffer above ``BUFx8`` barred. At placement, with ideal clocks and
estimated wires, the power check read 44.330 mW at full load for R3, 44.572
and 44.489 mW for the two variants, and 44.455 mW for release 1.1's placement
(build C). R3's placement carries 714 buffers of ``BUFx10`` and larger
against 48 in C, but its full load is no higher at that stage, so the rise
comes in the clock tree, global-route and later stages, and was not traced
further. The ``WINDOW`` 3 share is already 0.42 points higher than C's at
placement (64.87% against 64.45%), mostly from the causal CORDIC (+0.26 mW
at ``WINDOW`` 3) and from ``u_wiener``, which draws 0.25 mW less at full
load only. Barring ``BUFx16f`` and ``BUFx24`` made the setup repair after
the resize step close (+0.02 ps against -34.1 ps), which was not carried
further.

Not run
=======

- The flow changes of this record were not tried on another machine, only
  under another path, environment and home folder, as in run r17.
- The full-load rise after placement was not split by stage.
- No attempt on ``WINDOW`` 3 was built in this run.
