==========================
CPR slice verification
==========================

The top-level testbench ``tb/cpr_tb.sv`` plays stimulus files and compares
every output of ``cpr`` in every cycle with the outputs that the reference
model predicts for the same stimulus. The model (``model/cpr_model.py``)
simulates both clock domains register by register at fixed edge times, so the
synchronisers, the commit handshake and the status mirror are predicted
exactly. The scenarios are written in ``tests/gen_cases.py``, which runs the
model and writes the files under ``tests/cases/``.

Edge times
==========

The testbench and the model use the same fixed edge times, in picoseconds.

.. list-table::
   :header-rows: 1

   * - clock
     - rising edge ``k``
     - inputs of line ``k`` applied
     - outputs of line ``k`` checked
   * - ``clk``
     - ``935*k + 935``
     - 700 ps before the edge
     - 500 ps after the edge
   * - ``ring_clk``
     - ``4000*k + 2003``
     - 2000 ps before the edge
     - 1000 ps after the edge

The two clocks never have an edge at the same time, and their phase drifts
over every alignment in the course of a test.

Case files
==========

Each test ``NAME`` has two files of hexadecimal words, one word a line, read
with ``$readmemh``. Line ``k`` of ``NAME.clk.hex`` belongs to ``clk`` edge
``k`` and line ``k`` of ``NAME.ring.hex`` to ``ring_clk`` edge ``k``. The
inputs of a line are sampled by that edge, and its expected outputs are the
port values after that edge.

.. list-table:: ``NAME.clk.hex`` word, most significant field first
   :header-rows: 1

   * - field
     - bits
   * - present (1 on every line of the file)
     - 1
   * - ``scan_mode``
     - 1
   * - ``rst_n``
     - 1
   * - ``eq_valid``
     - 1
   * - ``eq_frame``
     - 1
   * - ``eq_data``
     - ``40*LANES``
   * - check (compare the outputs of this line)
     - 1
   * - expected ``dm_valid``
     - 1
   * - expected ``dm_frame``
     - 1
   * - expected ``dm_data``
     - ``40*LANES``

.. list-table:: ``NAME.ring.hex`` word, most significant field first
   :header-rows: 1

   * - field
     - bits
   * - present
     - 1
   * - ``ring_rst_n``
     - 1
   * - ``ring_in_valid``
     - 1
   * - ``ring_in_sop``
     - 1
   * - ``ring_in_data``
     - 8
   * - check
     - 1
   * - expected ``ring_out_valid``
     - 1
   * - expected ``ring_out_sop``
     - 1
   * - expected ``ring_out_data``
     - 8

The check bit is clear only where the model cannot know an output, which is
before the first reset of its domain has acted. A test ends after the last
line of its ``clk`` file. ``scan_en`` and ``scan_in`` are held at 0.

``scan_mode`` is a ``clk`` field, so the ring side sees it change 700 ps
before a ``clk`` edge, like ``rst_n``. While it is 1 the internal reset of
each domain is its inverted reset port, sampled at the edges of that domain,
and the synchroniser flops keep running so that they hold the port's last two
values when ``scan_mode`` falls. Only the ``scan_reset`` test sets it.

Known survivors
===============

The mutants below survive every test because no input that the
specification allows can change an output with them. The text is the one that the sign-off run prints.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``rtl/cpr_cordic.sv:172: u_cordic_causal.gen_stage[3].z2_down[0]
       inverted in 'z2_down & {ZW{~up1}}', in the logic of
       u_cordic_causal.gen_stage[3].z_q (Yosys's $and, pin A, bit 0 of 14)``
     - The angle after stage 3 is always even, because the octant base and
       the four steps before it add two odd angles (1209 and 639). The later
       steps add four odd angles (163, 81, 41 and 5) and the rounding offset
       is 8, so the final angle is even too. The mutant adds 1 to it, which
       never reaches bits 13 to 4, so the phase is unchanged for every input.
   * - ``rtl/cpr_cordic.sv:145: u_cordic_smooth.gen_stage[2].x0[18] stuck at
       0 in '~x0', in the logic of u_cordic_smooth.gen_stage[2].x2_down
       (Yosys's $not, pin A, bit 18 of 19)``
     - ``x0`` of stage 2 is the larger folded magnitude of ``F >>> 8``. With
       the bound on ``F`` in the specification it is at most
       255 * 21 * 12288 / 256 = 257,040 at ``LANES = 2``, below 2^18, so bit
       18 is always 0.
   * - ``rtl/cpr_runsum.sv:64: 'in_valid | leaving' stuck at 1 in 'in_valid
       | leaving | restart', in the logic of u_runsum.load``
     - On a cycle where no valid block enters and no valid inside entry
       leaves, the extra load writes the same ``S``, and ``A`` takes the
       valid inside entries left in the window, which is its held value. The
       causal CORDIC then computes the same phase again, so only the clock
       activity changes.
   * - ``rtl/cpr_runsum.sv:68: u_runsum.u_cg_sum.enable stuck at 1``
     - The sum register then loads on every edge, and the extra loads write
       the same ``S`` and ``A`` as above.
   * - ``rtl/cpr_dl_ram.sv:35: u_delay.gen_ram[2].u_ram.write_enable stuck
       at 0 in 'rst | write_valid | write_enable', in the logic of
       u_delay.gen_ram[2].u_ram.u_cg_flag.enable``
     - The write enable then stays high after the last write until the next
       read or write clocks the flag register. The macro writes the held data
       again to the held address, which already contains it.
   * - ``rtl/cpr_dl_ram.sv:40: u_delay.gen_ram[0].u_ram.write_enable stuck
       at 1``
     - The same repeated write of the held word, on every cycle.
   * - ``rtl/cpr_cordic.sv:34: u_delay.gen_ram[0].u_ram.rst stuck at 0 as
       the condition of 'stage_changed <= '0;', in the logic of
       u_cordic_causal.stage_changed``
     - The changed flags are clocked during reset and shift in the running
       sum's changed flag, which is 0 in reset. They are all 0 after seven
       edges, well inside the 24 internal edges of a reset of minimum length.
   * - ``rtl/cpr_ring.sv:260: u_ring.ring_rst_held stuck at 1``
     - The shadow set then clears on the second reset edge instead of the
       third. The last load that can still see the commit request happens
       on the second ``clk`` edge after the request falls, less than one
       ring cycle later, so it never sees the shadows change.
   * - ``rtl/cpr_ring.sv:265: 'ring_rst && ring_rst_delayed' inverted, in
       the logic of u_ring.shadow_clear``
     - The shadow set then clears on the first two edges after the reset
       ends instead of during it. A write needs three beats, so its data
       lands on the third edge after the reset at the earliest, and a load
       on the compute side has ended long before a reset of minimum length
       is over. No read, write or load sees the late clear.
   * - ``rtl/cpr_dl_ram.sv:41: the value after 'if (rst) begin' stuck at 1,
       in the logic of u_delay.gen_ram[2].u_ram.write_enable``
     - The macro writes during reset and on the first edge after it. The
       write address and data registers load only with a valid block, so the
       write repeats the held word at the held address.
   * - ``rtl/cpr_dl_ram.sv:41: bit 0 of a constant inverted in 'if (rst)
       begin', in the logic of u_delay.gen_ram[2].u_ram.read_enable``
     - The macro reads during reset and on the first edge after it. Reset
       clears the 23-stage valid delay, so no output uses that read.

Two survivors of ``--seed 1`` could be reached and now have a test each.
Each mutation was applied by hand to a copy of the RTL, and the bench was run
on that copy and on the unchanged RTL, which passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - segment
     - bench on the mutated copy
   * - ``rtl/cpr_runsum.sv:56: bit 0 of 'hist_q[k*CW +: CW] &
       {CW{leave_entry[k]}}' stuck at 0``, which is ``leave_entry[7]`` in the
       synthesized logic
     - ``commit`` commits ``WINDOW`` 8 in full traffic and keeps it for 600
       cycles while the phases are read back. Every subtracted entry then
       leaves from ``h[7]``, so each entry with an odd Q adds one to ``S``
       and the error builds up until the next restart.
     - ``commit`` fails with 65 ``clk`` and 8 ring mismatches
   * - ``rtl/cpr_cordic.sv:275: bit 8 of 'b[XW-2:0] & c[XW-2:0]' inverted``
       in ``u_cordic_causal.gen_stage[2].x2_up``, reported at line 255 by
       runs on the RTL before commit bd45e31
     - ``numeric`` ends at ``WINDOW`` 1 with one block of four lanes
       (0, 150), turned by the quarter turn that it meets, so that it
       correlates to a diagonal vector of magnitude 600. The empty window
       then holds the causal phase, which is read back twice. Only on the
       diagonal is y zero after the first micro-rotation, and only there
       does stage 2 select ``x2_up``. The mutant adds 512 to x after stage 2
       when bit 8 of the magnitude is 0, which turns the phase of this vector
       by 21 steps.
     - ``numeric`` fails on both reads (0x80 expected, 0x6b read)

Mutant runs
===========

``signoff run signoff/cpr.toml --only mutants`` was run on the frozen RTL
with the cases of commit 6b5b2e2 (before) and with the two segments above
(after), for the default draw and for seeds 1 to 3. The bars are 26 of 30
mutants over all modules and 14 of 20 in control logic. Every survivor after
the change is one of the known survivors above.

.. list-table::
   :header-rows: 1

   * - seed
     - cases
     - all modules
     - control logic
     - survivors
   * - default
     - before
     - 28 of 30
     - 19 of 20
     - ``cpr_dl_ram.sv:35``, ``cpr_cordic.sv:145``, ``cpr_runsum.sv:64``
   * - default
     - after
     - 28 of 30
     - 19 of 20
     - the same three
   * - 1
     - before
     - 28 of 30
     - 17 of 20
     - ``cpr_runsum.sv:56``, ``cpr_cordic.sv:275``, ``cpr_ring.sv:265``,
       ``cpr_dl_ram.sv:41`` (read and write enable)
   * - 1
     - after
     - 30 of 30
     - 17 of 20
     - ``cpr_ring.sv:265``, ``cpr_dl_ram.sv:41`` (read and write enable)
   * - 2
     - before and after
     - 29 of 30
     - 19 of 20
     - ``cpr_dl_ram.sv:40``, ``cpr_runsum.sv:68``
   * - 3
     - before and after
     - 30 of 30
     - 18 of 20
     - ``cpr_cordic.sv:34``, ``cpr_ring.sv:260``

With the new cases ``signoff run signoff/cpr.toml --only
lock,design,bench,coverage,mutants`` passes every check. Coverage reaches all
436 lines and 137 of 138 branches, all but the ``else`` at
``rtl/cpr_cfg_xfer.sv:175``. ``make cases-check`` finds all twelve case files
current.

Clock-gate enables
==================

The specification gives the edges at which each gate may be enabled (Power,
Clock-gate enables). Sign-off cannot check this rule, because its design check
rejects a testbench that reaches inside the design (``bench/inside``) and its
gate-level and mutant runs simulate flattened netlists, so mutants that only
add loads survive there. ``make check-gating`` checks the rule with
``tests/gating_tb.sv``, which wraps the testbench and judges the enable of
every ``cpr_cg`` instance on ``clk`` and every macro ``wen_in`` and ``ren_in``
at each edge, in an Icarus run of the RTL for each case in ``tests/cases/``.
An unknown enable after the first reset counts as high, and a ``cpr_cg``
instance without a rule is an error. The check is looser than the rule in
three places. A leaving entry may load the running sum whether or not it is
inside, the causal phase and table gates may follow any load of the sum, and
the flag gates are judged at idle only. The gates on ``ring_clk`` and the
acknowledge and snapshot gates, which the rule leaves free, are not judged, and
neither scan shift nor a netlist is simulated. Icarus 13 cannot parse
``atan(i)[0]`` in ``rtl/cpr_cordic.sv``, so the check compiles a copy of the
RTL that spells it ``1'(atan(i))``.

The check judges two designs. The frozen RTL is judged by the release rule,
and a copy with ``eco/eco1.patch`` applied is judged by the rule of ECO eco1
(the specification's Power section and the ECO's own document), chosen by
``--design frozen`` or ``--design eco1``. Neither design passes the other's
rule. Under the eco1 rule the causal fold and stage gates may open only one
and ``s`` edges after a running-sum load with ``A`` set, and the pair and
product gates of the odd taps only when the bank's next value can differ from
the value that it holds, or in reset. A gate that stays closed where a load
would change its bank is a missed load, and a held value that is unknown
where the rule needs it ends the run in ``GATING ERROR``.

Both designs pass all twelve runs (about 70 s each with four jobs). Each of
the twelve recipes ``tests/cases/gating_bad_*.patch`` is applied on top of the
eco1 patch and ends in ``GATING FAIL`` under ``make check-gating-bad``. Four of
them are the known survivors at ``rtl/cpr_runsum.sv:64`` and ``:68`` and
``rtl/cpr_dl_ram.sv:35`` and ``:40``. Five cover eco1: the fold gate on
``in_changed`` alone (12 of 12 runs fail), the first stage flag without ``A``
(12 of 12), the pair enable without its entry flags (3 of 12), and the pair
and product enables without their held-value terms (2 of 12 each, in the
``irregular`` and ``numeric`` runs). The last two show that only transitions
between loads reach the held-value terms. No case runs ``WINDOW`` 1 at partial
load, so the fold recipe is caught on the few loads with ``A`` clear that each
case has, such as a drain to idle or a restart.

ECO eco1 and the mutants
------------------------

The default draw of ``signoff run signoff/cpr_eco1.toml --only mutants`` on
the eco1 RTL contains two mutants in the held-value terms of the odd taps. A
mutation of either term leaves a stale value in ``F``, so both are functional
escapes. The testbench is locked for the ECO, and the stimulus that catches
them is a segment at the end of the ``numeric`` case.

The segment runs at ``WINDOW`` 1 with the reset weights and starts from the
estimate (181, -181) that the diagonal block leaves. For each tap it offers
three single blocks. The held block correlates to a vector with one half
zero. The centre block follows it by the tap's distance, so that the pair of
that tap loads the held block's correlation. The lone block comes 40 cycles
later, with no other valid block within ten cycles, and clears the pair and
then the product. The centre and lone blocks correlate along the estimate
that they meet, which keeps the estimate the same for both taps.

.. list-table::
   :header-rows: 1

   * - tap
     - held block, every lane
     - correlation
     - centre and lone blocks, every lane
     - clk lines (held, centre, lone)
   * - 3
     - (-160, -160)
     - (0, -1280)
     - (-160, 1)
     - 5258, 5261, 5301
   * - 9
     - (-160, 160)
     - (1280, 0)
     - (-160, 1)
     - 5381, 5390, 5430

``tests/gen_cases.py`` asserts for each tap that the pair at the centre block
holds one half only, that no valid block loads the pair again before the lone
block, and that the model's smoothed phase of the lone block (896) equals the
phase of ``F`` summed from the correlations. A bank that kept the pair would
add the tap's weight times the pair to ``F`` and turn the phase to 827
(tap 3) or 943 (tap 9). The generator fails unless that turn changes the lone
block's output.

Each mutation was also applied by hand to a copy of the eco1 RTL, and the
bench was built on each copy with Verilator and run in all twelve runs (run
r18). The unchanged copy passes every run with both the earlier and the new
cases. Each mutated copy passes every run with the earlier cases and fails
only ``numeric`` with the new ones. The failures begin at the lone block's
output, 29 lines after it, because ``dm_data`` then holds the wrong block.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - ``numeric`` on the mutated copy
   * - ``cpr_wiener.sv:186``, tap 3
     - ``|tap_product_q`` stuck at 0 in ``product_held``
     - 177 ``clk`` mismatches, the first at line 5330
   * - ``cpr_wiener.sv:185``, tap 9
     - ``|pair_i`` inverted in ``pair_held``
     - 48 ``clk`` mismatches, the first at line 5459

The mutants check of both configurations was run on the earlier cases and on
the new ones, with the default draw (run r18). The sign-off check caught
mutants 97 (tap 3) and 104 (tap 9) in ``test=numeric``, with the same
mismatch counts as above. Every survivor after the change is one of the
known survivors.

.. list-table::
   :header-rows: 1

   * - configuration
     - cases
     - all modules
     - control logic
     - survivors
   * - ``cpr``
     - before and after
     - 28 of 30
     - 19 of 20
     - ``cpr_dl_ram.sv:35``, ``cpr_cordic.sv:145``, ``cpr_runsum.sv:64``
   * - ``cpr_eco1``
     - before
     - 28 of 30
     - 18 of 20
     - ``cpr_dl_ram.sv:35``, ``cpr_cordic.sv:145`` (line 151 of the eco1
       RTL), ``cpr_wiener.sv:186`` (tap 3), ``cpr_wiener.sv:185`` (tap 9)
   * - ``cpr_eco1``
     - after
     - 28 of 30
     - 20 of 20
     - ``cpr_dl_ram.sv:35``, ``cpr_cordic.sv:145`` (line 151 of the eco1
       RTL)

Project checks
==============

Sign-off covers the function, logic, timing and layout checks. The project's
own scripts cover the rest, each with a make target that fails when it cannot
run and a ``-bad`` target that shows it failing on a kept bad input.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
   * - ``reset-xcheck``
     - an Icarus run of the final netlist from an all-X start, with both
       resets at their minimum length, in which no output is unknown after
       its reset has acted
   * - ``check-scan``
     - a shift of a walking and a pseudo-random pattern through every chain
       of the final netlist, with each chain's length and membership
   * - ``check-share``
     - at most 25% SLVT cells and at least 90% of flops behind clock gates
   * - ``check-power``
     - standard-cell power at idle and at partial load for every ``WINDOW``
       from 1 to 16 against full load, with extracted parasitics at the
       typical corner and the activity of the ``idle`` and ``workload`` runs
       and of an own partial-load case for each ``WINDOW`` on the final
       netlist
   * - ``check-eco1-equiv``
     - the frozen and the eco1 ``cpr_cordic`` and ``cpr_wiener`` give the
       same outputs in every cycle (formal, k-induction, test enable low)
   * - ``check-clock``
     - insertion at most 350 ps and skew at most 80 ps on ``clk``, at the
       slow and fast corners in both modes
   * - ``check-floorplan``
     - utilization, macro halos and orientation, pin sides and order,
       routing layers and scan chains of the placed database
   * - ``check-gating``
     - the clock-gate enables of the RTL against the rule of the
       specification, in an Icarus run of every case (see `Clock-gate
       enables`_)
