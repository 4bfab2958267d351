=========================================
r18: cases for two survivors of ECO eco1
=========================================

The mutants check was run on both configurations with the cases of commit
d3be036 and again after a segment was added to the ``numeric`` case. The eco1
RTL is the copy that ``make eco1-rtl`` builds from ``eco/eco1.patch``. No RTL,
testbench or sign-off file changed.

Cause
=====

The default draw on the eco1 RTL left two survivors in the held-value terms
of the odd taps (paths shortened to ``build/eco1/rtl``)::

    note: survivor 97 (control): build/eco1/rtl/cpr_wiener.sv:186: '|tap_product_q' stuck at 0,
      in the logic of u_wiener.gen_tap[3].gen_odd_enable.product_held
    note: survivor 104 (control): build/eco1/rtl/cpr_wiener.sv:185: '|pair_i' inverted,
      in the logic of u_wiener.gen_tap[9].gen_odd_enable.pair_held

Either one leaves a stale pair or product in ``F`` once the pair of its tap
must clear, so both are functional escapes. They show only when the pair holds
one half alone at that moment (``Q`` for tap 3, ``I`` for tap 9). Blocks with
noise are very unlikely to correlate to a vector with an exact zero half. The
noise-free segments of ``numeric`` do, since each block correlates along its
quarter-turn estimate, but they run at full load, and no block clears the pair
after they drain.

Fix
===

``numeric`` now ends with three single blocks for each of taps 3 and 9, at
``WINDOW`` 1 with the reset weights. The held block correlates to (0, -1280)
for tap 3 and (1280, 0) for tap 9. The centre block follows at the tap's
distance and loads that correlation into the pair. The lone block comes 40
cycles later and clears the pair. The generator asserts each of these steps,
and that a bank which kept the pair would turn the lone block's smoothed phase
from 896 to 827 (tap 3) or 943 (tap 9) and change its output. The case grows
from 5,255 to 5,507 ``clk`` lines, and its first 5,255 lines are unchanged.
The other eleven case files are unchanged byte for byte, among them ``idle``,
``workload`` and ``partial``, which give the power activity.

The sign-off run after the change caught both in ``test=numeric``::

    97,control,caught,test=numeric,".../cpr_wiener.sv:186: '|tap_product_q' stuck at 0, ..."
    104,control,caught,test=numeric,".../cpr_wiener.sv:185: '|pair_i' inverted, ..."

    mismatch clk line 5330 at 4984.985 ns port dm_data expected e438ee438ee438ee438e got dafc6dafc6dafc6dafc6
    BENCH FAIL 177 clk mismatches, 0 ring mismatches, 0 setup errors            (mutant 97)
    mismatch clk line 5459 at 5105.600 ns port dm_data expected e438ee438ee438ee438e got ed773ed773ed773ed773
    BENCH FAIL 48 clk mismatches, 0 ring mismatches, 0 setup errors             (mutant 104)

Each mutation was also applied by hand to a copy of the eco1 RTL, and the
testbench was built on it with Verilator. Both copies pass all twelve runs
with the earlier cases. With the new cases each fails ``numeric`` alone, with
the same lines as above, and the unchanged copy passes all twelve runs with
either set.

Results
=======

Default draw, ``signoff run CONFIG --only mutants``:

.. list-table::
   :header-rows: 1

   * - configuration
     - cases
     - all modules
     - control logic
     - survivors
     - check time
   * - ``cpr``
     - before
     - 28 of 30
     - 19 of 20
     - 12, 28, 110
     - 132 s (three jobs)
   * - ``cpr``
     - after
     - 28 of 30
     - 19 of 20
     - 12, 28, 110
     - 114 s (four jobs)
   * - ``cpr_eco1``
     - before
     - 28 of 30
     - 18 of 20
     - 12, 28, 97, 104
     - 131 s (three jobs)
   * - ``cpr_eco1``
     - after
     - 28 of 30
     - 20 of 20
     - 12, 28
     - 100 s (four jobs)

Survivors 12, 28 and 110 are the known ones at ``cpr_dl_ram.sv:35``,
``cpr_cordic.sv:145`` (line 151 of the eco1 RTL) and ``cpr_runsum.sv:64``.

The other checks on the new cases:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 tests/gen_cases.py --check``
     - 12 tests match, 29 s
   * - ``signoff run signoff/cpr.toml --only lock``
     - PASS, 3 of 3
   * - ``signoff run CONFIG --only bench``, both configurations
     - PASS, 16 of 16, 22 s (``cpr``) and 26 s (``cpr_eco1``)
   * - ``signoff run CONFIG --only lock,design,bench,coverage``, both
       configurations
     - PASS, lines 436 of 436, branches 137 of 138 on each
   * - ``scripts/gating_check.sh``, frozen and eco1 rules
     - PASS, 12 of 12 runs each, 52 s and 59 s with four jobs
   * - the same with ``gating_bad_pair_held.patch`` and
       ``gating_bad_product_held.patch``
     - FAIL in ``irregular`` and ``numeric`` for each (with the earlier
       cases the pair recipe failed ``irregular`` alone)

The power windows that the bench prints (full load 74.8 to 11,220 ns,
partial load 158.95 to 3,218.3 ns, idle 1,519.4 to 2,159.8 ns) are the same
before and after.

Not run
=======

Seeds other than the default, ``gatesim`` on the netlists, ``make
check-power``, the other ten ``gating_bad_*`` recipes and ``make
model-test`` were not run. The power check reads the unchanged ``idle`` and
``workload`` cases and builds its own partial-load cases with code that did
not change, so its inputs are the same as before.
