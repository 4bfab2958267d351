=============
Design review
=============

The plan was reviewed before any design work by reading the requirements and
the plan alone, and a second set of cases was found later by reading the same
material. The power grid and its feed model were reviewed the same way
before the grid of run r08 was built (findings P1 to P6). The enables of ECO
eco1 were worked through the testbench's valid patterns, restarts, each reset
and scan shift from the specification and the ECO's own document alone,
before the patch was final (findings E1 to E11). The plan of three attempts
on partial-load power at ``WINDOW`` 3 (a clock gate moved to its tap, smaller
quadrant and tap buffers, RVT cells in the causal chain) was reviewed from the
specification and that plan alone before its first tree build (findings C1 to
C8). Each finding below
is a failing case that could be shown on the plan. The specification carries the fix, and the named test or run covers it.
Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full load with ``WINDOW`` = 16, then the link down for 30 cycles. A
       running sum clocked only by the entering block's valid freezes with 16
       correlations inside, which then leave the history unsubtracted. At
       partial load with an odd window the sum wraps.
     - high
     - ``S`` loads when a valid block enters, when a valid inside entry
       leaves, on a restart and on reset.
     - tests ``idle``, ``partial``
   * - R2
     - A ``clk`` reset with ``eq_valid`` low from a random state. Every
       valid flag clears, every gate closes, and ``S``, the estimates, the
       active set and ``dm_data`` keep random values.
     - high
     - The enable of every gate whose bank has a reset value includes the
       synchronised reset. The minimum reset length counts one edge through
       the opened gates.
     - tests ``reset_clk``, ``reset_both``; gate-level simulation from random
       starts; four-state reset simulation
   * - R3
     - Three CORDIC micro-rotations in one cycle come to about 1,000 ps at
       the slow corner against 935 ps.
     - high
     - An octant fold, then two micro-rotations a cycle, six stages.
     - placed timing at the slow corner
   * - R4
     - Sinks at unequal depth below the clock taps put the valid flags at
       the ports about 80 ps early, outside the 47 ps port rule.
     - high
     - Every sink sits at the same depth below its tap, and valid flags have
       their own gates.
     - clock insertion and skew measurement, sign-off port skew
   * - R5
     - An AND isolation on the tentative estimate toggles all multipliers
       every cycle at partial load, which reaches about 62% of full load.
     - medium
     - Estimate registers load with ``eq_valid``, isolation acts only on
       history operands, the causal chain follows a changed flag.
     - power at full, partial and idle load; odd window reported
   * - R6
     - ``SMOOTH_PHASE`` steps from 0x0FF to 0x100 between two byte reads,
       and firmware assembles 0x1FF.
     - medium
     - A read of 0x10 copies the whole snapshot into a hold register that
       the other phase addresses return.
     - test ``ring``
   * - R7
     - A ring reset alone clears the shadow set while the active set runs
       on, and the next commit restores reset weights silently.
     - medium
     - ``STATUS`` bit 4 is set by a ring reset and cleared by the next
       commit.
     - test ``reset_ring``
   * - R8
     - The macro column and the region widths of the first plan do not fit
       the core.
     - medium
     - Region widths come from the synthesised area of each region at about
       60% local density, and the macro column is 13 um wide.
     - first placement, density and congestion maps, floorplan check
   * - R9
     - Two write stages after the input register pair block n-1's samples
       with block n's estimate.
     - low
     - One write stage next to the macros, write at edge 2, read at edge 25,
       distance 23.
     - every output against the model; assertion in ``cpr_delay``
   * - R10
     - The loop was counted to the estimate register, so its spare stages
       were miscounted.
     - low
     - The loop is counted to the derotation products and is 13 cycles.
     - test ``loop``
   * - R11
     - After a ``clk`` reset, commit busy clears before ``STATUS`` shows the
       new active set.
     - low
     - Busy stays set until a snapshot requested after the acknowledge fell
       has reached the mirror.
     - test ``commit``
   * - S1
     - An executed ring packet leaves with hop count 0, so every later
       slice executes it again.
     - high
     - The executing slice forwards the header as done, which later slices
       pass on.
     - test ``ring``; two chained model instances in the model's own tests
   * - S2
     - A commit in live traffic clears ``S`` on the edge where a valid
       correlation enters marked inside, so it is later subtracted without
       having been added.
     - high
     - On the restart edge ``S`` takes the entering correlation and only
       that entry is inside.
     - tests ``commit``, ``partial``; the model recomputes the sum directly
   * - S3
     - A compute reset between the load and the next snapshot leaves busy
       set for good when busy waits for a load count.
     - medium
     - Busy clears on the first snapshot requested after the acknowledge
       fell, which after a reset shows the active set at reset values.
     - test ``commit``
   * - S4
     - An asynchronously asserted reset reaches synchronous-reset logic and
       gate enables at an arbitrary phase and can corrupt an output block.
     - medium
     - Both assertion and release pass through a plain two-flop
       synchroniser, timed as an ordinary path.
     - sign-off timing; tests ``reset_clk``, ``reset_ring``
   * - S5
     - A ring reset clears the request and the shadow set on the same edge
       while the compute side loads after its own reset, so the active set
       can capture a mix.
     - medium
     - The request clears on the first edge of the internal ring reset and
       the shadow set from the third.
     - test ``reset_ring``
   * - P1
     - The chip's Pad mesh has a drop of its own. A 9.3 um Pad row fed by one
       bump at its centre drops about 16 mV to its end crossings, which with
       the block's 13 mV exceeds 3% in total.
     - high
     - None in the block. The block's limit counts from the Pad crossings to
       the cell rails, and the integration notes give the block's own drop
       per rail, so that the chip can size its mesh and bumps for the rest
       of the budget.
     - run r08 (block drop per rail under the Pad feed)
   * - P2
     - The feed contract named neither the Pad row width nor the V9 cut
       pitch, and the kit's default V9 array puts cuts 0.046 um apart against
       a 0.057 um spacing rule.
     - medium
     - The integration notes state the row width, the V9 cut pitch of
       0.114 um and that every row needs its own bumps.
     - integration notes, power feed
   * - P3
     - The east VSS M9 strap ended 0.489 um from the die edge, under half the
       1.0 um spacing of wide M9 against an abutting block.
     - low
     - The M9 offset moved 0.02 um west.
     - floorplan of run r08
   * - P4
     - The edge feed was rejected on an argument from symmetry that does
       not hold, because the block's M9 straps stop 1.07 um inside the die
       and Pad rows on the slice boundaries could feed them.
     - low
     - The edge feed is kept as a second model and its drop is reported
       beside the Pad feed.
     - run r08 (both models)
   * - P5
     - The number of Pad rows a slice was justified by the old M8 pitch.
     - low
     - The block's drop is given for one to ten rows a slice, and the
       contract asks for five.
     - run r08 (row sensitivity)
   * - E1
     - The causal change acts only where a running-sum load clears ``A``: every
       other load at ``WINDOW`` 1 and partial load, a drain to idle, a gap of
       ``W`` or more, and a restart with an invalid entering block. It gives
       nothing at ``WINDOW`` 15, so the odd taps must carry that gain.
     - note
     - None needed. Partial load is measured at every ``WINDOW``.
     - ``make check-power`` (all sixteen windows); tests ``numeric``,
       ``idle``, ``partial``
   * - E2
     - The plan argued the causal change from release 1.0's discard at the
       phase register. After the ECO the argument needs the coupling between
       each stage register and its changed flag, and a phase gate that needs
       ``stage_changed[5]``, so that a stale keep flag cannot open it.
     - note
     - The ECO document gives the full argument.
     - ``make check-eco1-equiv`` (outputs of the original and the patched
       module compared formally); ``equiv`` of the eco1 sign-off
   * - E3
     - Three statements of the specification became false: the fold and
       stage enables, the gates that a commit at idle opens, and the gates
       that run at every edge at odd ``W``.
     - fault (text)
     - The Power and Clock-gate enables sections give the eco1 rule.
     - specification, Power
   * - E4
     - The causal flag gate kept ``in_changed`` and so loaded a zero while
       both its input and its content were zero, against the ``d | q`` rule.
     - risk
     - The flag gate takes the qualified start too.
     - ``make check-gating`` (eco1 rule)
   * - E5
     - The odd-tap change holds for every valid pattern, restart, weight
       change and cancelling pair only if each held-value term covers every
       bit of its bank, sign bits included.
     - note
     - The terms read all 32 pair and 48 product bits.
     - ``equiv`` of the eco1 sign-off (netlist against the patched RTL);
       ``make check-eco1-equiv``
   * - E6
     - Steady traffic never reaches the held-value terms. Only a transition
       does, such as full to partial load, an isolated block or the first
       block after a reset in traffic. A mutant that forces a term high
       rebuilds release 1.0 and survives by construction.
     - risk
     - None in the locked testbench. Two survivors in the new terms are
       listed in the verification plan.
     - ``make check-gating`` recipes ``pair_held`` and ``product_held``
       (caught in ``irregular`` and ``numeric``)
   * - E7
     - An enable that reads its own bank, which has no reset, stays unknown
       for good in a four-state run at partial load, so the pair, the
       product, ``F`` and ``dm_data`` stay unknown.
     - high
     - Both odd-tap enables also load in reset, which clears the banks.
     - ``make check-gating`` (an unknown held value is an error);
       ``make reset-xcheck`` on the ECO netlist
   * - E8
     - The new terms load about 400 flip-flop outputs that start the weight
       multiplier paths, and long wires from the history flags load the
       pre-add paths, which were within 20 ps of the period.
     - risk
     - Flip-flop outputs feed an AND tree grouped by location. Distant
       signals come from a copy with at least 50 ps of slack through a new
       buffer beside it.
     - ``slack`` of the eco1 sign-off at SS and FF; run r15
   * - E9
     - Shift is unchanged, because the test enable opens every gate. Capture
       and leaving scan with any contents give the same outputs as release
       1.0, but nothing simulates them.
     - note
     - None.
     - ``make check-scan`` (shift only)
   * - E10
     - Nothing compared the frozen RTL with the patched copy. The testbench
       supports bit-exactness only on the traffic that it applies.
     - risk
     - A formal check compares the outputs of each changed module, original
       against patched.
     - ``make check-eco1-equiv``
   * - E11
     - The Power section lacked the held-value rule, and the OR trees add
       toggling at full load, the denominator of both ratios.
     - note
     - The specification gives the rule, and full load is measured on the
       ECO's netlist.
     - ``make check-power``; run r15
   * - C1
     - A gate moved 94 um from its bank to its tap drives the whole gate-to-bank
       wire. With ICGx1 the delay from tap to the first buffer rises from 85 to
       155 ps at SS and the slew at the bank from 34 to 215 ps, while a gate
       moved 20 um gains 14 ps, so the spread between banks grows from 25 to
       about 90 ps.
     - high
     - Each moved gate takes the ICG size that its wire needs (ICGx4 gives
       70 ps of slew at 94 um), and no buffer level is added.
     - ``make check-clock`` (insertion, skew, slew) and sign-off timing at SS
       and FF; run r20
   * - C2
     - The saving assumes that the 211 fF of tap wire moves below the gates.
       Gates that shared one tap route need separate routes after the move
       (eight gates along 94 um need about 420 um), and at full load the gates
       open on 98% of edges, so more than 6.5% of extra wire raises full load
       above 37.09 mW.
     - high
     - The distances from each tap to its banks are summed before the run, and
       gates that open on nearly every edge at ``WINDOW`` 3 (flags, running
       sum, causal chain) stay where they are.
     - ``make check-power`` at ``WINDOW`` 3 and full load; run r20
   * - C3
     - By the plan's own estimates no attempt alone reaches 60% (60.04%,
       60.12% and 60.09%), and the first two together pass by 0.002 mW.
     - medium
     - The attempts are judged together as well as alone.
     - ``make check-power``; run r20
   * - C4
     - BUFx8 taps add 13 to 16 ps to every sink at SS, so the insertion does
       not stay the same, and BUFx16f and BUFx12f have the same input pin, so
       the saving is nearer 0.033 mW.
     - medium
     - Insertion margin is measured before and after, and the buffers counted.
     - ``make check-clock``, ``make check-power``; run r20
   * - C5
     - If the matching cells of free-running sinks stay at their banks while
       gates move, gated sinks arrive up to 86 ps later at SS and 38 ps at FF,
       which cuts hold from the delay-line pointer into the write-address bank
       and on scan hops between banks.
     - medium
     - Matching cells follow the same rule, or the gates are sized as in C1.
     - sign-off hold at FF in ``func`` and ``shift``
   * - C6
     - The attempts change the clock plan, so the release database is rebuilt
       under eco1, and a figure taken on the old ECO database does not carry.
     - medium
     - The clock plan changes only in the release flow, and eco1 runs on the
       rebuilt database.
     - ``make signoff`` from a clean checkout
   * - C7
     - RVT is 1.25 to 1.6 times slower than LVT and SLVT at SS. A causal
       CORDIC stage with 120 ps of slack whose cells each pass a 50 ps margin
       ends at -45 ps once all are swapped.
     - high
     - Cells are swapped with incremental timing, each accepted only if every
       path through it keeps the margin.
     - sign-off timing at SS; run r19
   * - C8
     - The ring-clock gates have no ``clk`` tap, and a query over every
       ``cpr_cg`` would move them.
     - low
     - Gates are selected by clock.
     - ``make check-clock`` for ``ring_clk``, ``make check-gating``
