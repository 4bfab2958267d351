==========================================
CPR slice specification
==========================================

The block ``cpr`` is one decision-aided carrier phase recovery slice of a
400ZR-class coherent DSP. Each cycle of the compute clock it takes one block of
symbols from the equalizer, estimates the carrier phase common to both
polarizations, smooths that estimate over past and future blocks, and returns
the same symbols derotated by the smoothed phase at a constant latency. The
DSP places 56 / ``LANES`` slices side by side, one for each group of symbol
times of the 56-symbol equalizer vector at 59.84 GBd.

The block is hardened flat on ASAP7 and closed at 0.935 ns. The reference
model in ``model/`` fixes every width, table and rounding rule given here bit
for bit. Where this document and the model disagree, the model is wrong.

Sizes
=====

``LANES`` is the number of symbol times per polarization in one block. A
block holds ``2*LANES`` complex samples. Lanes ``0`` to ``LANES-1`` carry
polarization X in time order, and lanes ``LANES`` to ``2*LANES-1`` carry Y.
Legal values are 1, 2 and 4, because 56 symbol times must split into whole
slices. The value is set from the first synthesis (see `Size`_).

.. list-table:: Derived widths
   :header-rows: 1

   * - quantity
     - width (LANES = 2)
     - rule
   * - sample I or Q
     - 10
     - two's complement
   * - cos or sin of an estimate
     - 10
     - scaled by 256, range -256 to 256
   * - lane correlation, real or imaginary
     - 13
     - ``|rI*dI + rQ*dQ| <= 3072``
   * - block correlation ``c``, real or imaginary
     - 15
     - ``CW = 13 + log2(2*LANES)``
   * - running sum ``S``
     - 19
     - ``SW = CW + 4`` (16 blocks)
   * - smoothing sum ``F``
     - 27
     - ``CW + 12``
   * - CORDIC input
     - 19
     - ``SW``; the smoothed path takes ``F >>> 8``
   * - phase
     - 10
     - unsigned fraction of a turn, 1024 steps

The smoothed CORDIC input ``F >>> 8`` always fits ``SW`` bits, because
``|F| <= 255 * 21 * 0.75 * 2**(CW-1)``, which is below ``2**(SW-1+8)``.

Data path
=========

Sample format
-------------

Lane ``k`` occupies bits ``20k+19`` to ``20k`` of ``eq_data`` and ``dm_data``.
I is in bits ``20k+9:20k`` and Q in bits ``20k+19:20k+10``. Both are 10-bit
two's complement numbers.

Derotation
----------

A sample ``r = rI + j*rQ`` is derotated by the estimate ``(cos, sin)``, that is
multiplied by ``cos - j*sin``::

    vI = rI*cos + rQ*sin
    vQ = rQ*cos - rI*sin
    yI = sat10(rnd8(vI))
    yQ = sat10(rnd8(vQ))

``rnd8(v)`` divides by 256 and rounds to nearest with ties away from zero:
``(v + 128) >> 8`` for ``v >= 0`` and ``-((-v + 128) >> 8)`` for ``v < 0``.
``sat10`` clamps to -512 to 511. The same rule serves the tentative and the
final derotators.

Slicer
------

Each axis of ``y`` is sliced to a 16QAM level ``d`` in {-3, -1, 1, 3}. The
threshold is ``T = 2 * SLICE_LEVEL``::

    d = 3    if y >= T
    d = 1    if 0 <= y < T
    d = -1   if -T <= y < 0
    d = -3   if y < -T

With the reset value of ``SLICE_LEVEL`` (128) the constellation points are
expected at ±128 and ±384. A ``SLICE_LEVEL`` of 0 gives ±3 on every axis.

Correlation
-----------

Each received sample ``r`` (before derotation) is multiplied by the conjugate
of its decision ``d = dI + j*dQ``::

    eI = rI*dI + rQ*dQ
    eQ = rQ*dI - rI*dQ

The block correlation ``c`` is the sum of ``e`` over the ``2*LANES`` lanes. An
invalid block contributes ``c = 0``.

Correlation history
-------------------

The history holds 21 entries ``h[0]`` to ``h[20]``. It shifts on every cycle,
valid or not, so a window covers the same time at full and partial load. Each
entry has a valid flag and an inside flag. On a normal edge ``h[0]`` takes the
new correlation with its valid flag and inside set, and ``h[i]`` takes
``h[i-1]``. The data of an invalid entry is not loaded and is never used.

Running sum and the causal window
---------------------------------

``W`` is the effective window: the ``WINDOW`` register clamped to 1..16 (0
reads as 1, 17 to 31 read as 16). The running sum is::

    S = sum of h[i] for i in 0..W-1 where h[i] is valid and inside

It is kept by one add and one subtract a cycle, never pipelined: the entering
correlation is added when it is valid, and ``h[W-1]``, which leaves the
window on this edge, is subtracted when it is valid and inside. Operands that
are invalid or outside are forced to zero at the adder inputs. The register
loads only when a valid block enters, when a valid inside entry leaves, on a
restart and on reset (design review finding R1). A second flag register
``A`` says whether the window holds at least one valid inside entry. It loads
whenever ``S`` loads and holds otherwise, so on a restart it equals the
valid flag of the entering block.

A restart happens on the first edge after a commit load (see
`Configuration transfer`_). On that edge ``S`` takes the entering correlation
if it is valid and zero otherwise, ``h[0]`` enters inside, and every other
entry is marked outside, so it leaves without being subtracted. ``S`` then
equals the windowed sum of the inside entries on every edge (second review,
case 2).

Causal estimate
---------------

The causal CORDIC converts ``S`` to a phase. Its six stages load only when the
stage ahead of them loaded (a changed flag runs beside the data), so an idle
link or a stable window stops them. The phase register loads from the last
stage only when the flag ``A`` that travelled with the data is set, so the
causal estimate holds its last value while the window holds no valid block.
It is zero after reset. The cos/sin table register loads on the edge after the phase register loads
and is ``(256, 0)`` after reset.

Each tentative derotator has its own estimate register, which loads with the
input register's enable (``eq_valid``), so both multiplier operands hold
together on an invalid cycle.

CORDIC
------

The CORDIC works in vectoring mode on a vector ``(X, Y)`` of ``SW``-bit
integers. Angles are kept in units of 2^-14 turn.

Stage 1 folds the vector into the first octant::

    ax = |X|, ay = |Y|
    swap = ay > ax
    x = swap ? ay : ax,  y = swap ? ax : ay,  z = 0
    zero = (X == 0 and Y == 0)

Stages 2 to 6 each apply two micro-rotations, ``i = 0, 1`` in stage 2 up to
``i = 8, 9`` in stage 6. With ``>>>`` an arithmetic shift::

    if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + A[i]
    else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - A[i]

``A[i] = round(2**14 * atan(2**-i) / (2*pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - A[i]
     - 2048
     - 1209
     - 639
     - 324
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

``x`` and ``y`` are kept in ``SW + 3`` bits and ``z`` in 16 bits, which
never overflow. Stage 6 also unfolds the angle and rounds it::

    a = z
    if swap: a = 4096 - a
    if X < 0: a = 8192 - a
    if Y < 0: a = -a
    phase = ((a mod 16384) + 8) >> 4, taken mod 1024
    phase = 0 if zero

Stage 1 registers at cycle 5 of a block and stage 6 at cycle 10, so two
micro-rotations share each cycle (design review finding R3).

The CORDIC carries no fractional guard bits, so its error exceeds one phase
step for vectors shorter than about 2,200. The reference model measured up
to 2.1 steps between 256 and 1,024, 8 steps between 64 and 256, and 57 steps
below 16 (run r22). ``S`` and ``F >>> 8`` are near 80,000 and 20,000 at the nominal
signal level, so only a very weak input is affected.

Cos/sin table
-------------

The table is a quarter wave of 257 entries,
``s(i) = rnd(256 * sin(2*pi*i/1024))`` for ``i = 0..256``, rounded to nearest
with ties away from zero. For a phase ``p`` with quadrant ``q = p[9:8]`` and
index ``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - s(256-i)
     - s(i)
   * - 1
     - -s(i)
     - s(256-i)
   * - 2
     - -s(256-i)
     - -s(i)
   * - 3
     - s(i)
     - -s(256-i)

Smoothing filter
----------------

For the block whose correlation sits in ``h[10]``, the filter forms::

    F = w0*h[10] + sum over k = 1..10 of wk*(h[10-k] + h[10+k])

``wk`` is the 8-bit unsigned ``WEIGHTk``. An invalid entry is forced to zero
at the pre-adder inputs. The pair sums, the products and a two-level adder
tree are registered, and the smoothed CORDIC takes ``(F_I >>> 8, F_Q >>> 8)``.
Only those bits of ``F`` are registered.
The smoothed path runs only for valid blocks and has no hold rule. A zero
vector gives phase zero, which it meets only when every weight on the valid
entries of its window is zero.

Delay line
----------

The delay line holds each block from the input register to the final
derotators in four ``fakeregfile_32x46`` macros on ``clk``, each behind the
wrapper ``cpr_dl_ram``. At ``LANES = 2`` macro ``k`` holds lane ``k`` in bits
19:0, and macro 0 also holds the frame marker in bit 20. At ``LANES = 4``
each macro holds two lanes in bits 39:0 and the frame marker in bit 40. The
remaining bits are masked off by ``wmask_in`` and are never written.

The write address is a 5-bit counter that advances on every cycle. The write
address, data and enable are registered once next to the macros at cycle 1,
and the macro writes at edge 2. The read address is the write address minus
23, registered at cycle 24, so the macro reads at edge 25 and its data is
registered next to its pins at edge 26. A block is written only when it is
valid and read only when a 23-stage valid delay says that its word was
written. The read distance of 23 must stay below 32, which an assertion in
``cpr_delay`` checks (design review finding R9). The smoothing path can
therefore grow by at most eight stages before the memory must change.

Pipeline
--------

Cycle 0 is the edge that captures a block in the input register. Every stage
below is one register bank.

.. list-table::
   :header-rows: 1

   * - cycle
     - tentative loop
     - cycle
     - smoothing path and output
   * - 0
     - input register, tentative estimate register
     - 1
     - delay-line write registers
   * - 1
     - derotation products
     - 14
     - the block's ``c`` sits in ``h[10]``
   * - 2
     - sum, round, saturate, slice
     - 15
     - pair pre-adds
   * - 3
     - lane correlations and block sum ``c``
     - 16
     - weight products
   * - 4
     - ``h[0]``, ``S`` and ``A``
     - 17
     - adder tree, first level
   * - 5 to 10
     - causal CORDIC stages 1 to 6
     - 18
     - ``F``
   * - 11
     - causal cos/sin table
     - 19 to 24
     - smoothed CORDIC stages 1 to 6
   * - 12
     - estimate register of block n+12
     - 25
     - smoothed cos/sin table, macro read
   * - 13
     - products of block n+12
     - 26
     - final estimate register (one for each polarization), read data register
   * -
     -
     - 27
     - final products
   * -
     -
     - 28
     - sum, round, saturate
   * -
     -
     - 29
     - output register drives ``dm_*``

The decisions of block n first steer the products of block n+12, registered
at cycle 13, so the loop is 13 cycles against the budget of 16 (design review
finding R10). The estimate that derotates the block captured at edge ``t`` is
the table output of edge ``t-1``, computed from ``S`` of edge ``t-8``. The
port-to-port latency is 29 cycles: a block captured at edge ``t`` leaves on
``dm_*`` after edge ``t+29``.

Outputs
-------

``dm_valid`` is the input ``eq_valid`` delayed by 29 cycles. ``dm_data`` and
``dm_frame`` load only with a valid block, are zero after reset and hold their
last value while ``dm_valid`` is low.

Configuration
=============

The configuration has a shadow set on ``ring_clk``, written through the
register ring, and an active set on ``clk``, which the data path uses. A
commit copies the whole shadow set into the active set in one ``clk`` cycle.

.. list-table:: Reset values
   :header-rows: 1

   * - register
     - reset value
     - use
   * - ``WEIGHTk``
     - ``64 - 4k`` (64, 60, ..., 24)
     - smoothing weights
   * - ``WINDOW``
     - 16
     - causal window
   * - ``SLICE_LEVEL``
     - 128
     - slicer threshold 256

With the reset values the loop locks without firmware when the carrier phase
lies within 18 degrees of the current estimate, modulo 90 degrees, and the
estimate is phase 0 after a compute reset. From 24 to 45 degrees the loop
settles on a false lock about 30 degrees from the carrier and keeps it, and
between 18 and 24 degrees the outcome depends on the noise. The reference
model gave these figures for 16QAM at the nominal levels with Gaussian noise
of 5 and of 20 LSB rms on each axis, at full and partial load, at ``LANES`` =
2 and 4 (run r22). The register map, the ring protocol and the firmware sequence that
acquires a carrier at any phase are in the interface document.

Configuration transfer
----------------------

A commit uses a four-phase handshake. The ring side raises a request, the
compute side sees it through a two-flop synchroniser (``cpr_sync``), loads
the active set and raises an acknowledge, and both lines then return to zero
in turn. On the ``clk`` edge where the synchronised request is high and the
acknowledge is low (and the compute domain is not in reset), every active
register loads from its shadow register and the acknowledge is set. The
shadow registers are held stable while the request is high, because the ring
node drops writes while a commit is busy. The new weights and slice level act
from the first cycle after the load, and the running sum restarts on the
first edge after the load.

The ring side runs the commit as a small state machine:

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - action on leaving
   * - idle
     - a write of 1 to ``COMMIT`` bit 0
     - raise the request, clear the dropped flag and the shadow-reset flag
   * - request
     - the synchronised acknowledge is high
     - lower the request
   * - acknowledge low
     - the synchronised acknowledge is low
     -
   * - snapshot
     - a status snapshot arrives whose request was raised in this state
     - commit busy clears

The last state keeps commit busy set until a snapshot taken after the load
has reached the mirror, so ``STATUS`` is current when busy clears (design
review finding R11). A compute reset after the load cannot keep it set,
because the next snapshot request is answered once the reset ends, and that
snapshot shows the active set at reset values (second review, case 3).

Status mirror
-------------

The status mirror runs the same handshake in the opposite direction and
repeats freely. The ring side raises a snapshot request whenever the request
and the synchronised acknowledge are both low, and on the edge where both are
high it copies the compute side's snapshot registers into the mirror and
lowers the request. The compute side loads its snapshot registers (causal
phase, smoothed phase and the active-set-at-reset flag) when the synchronised
request is high and its acknowledge is low, and sets the acknowledge. The
snapshot registers carry no reset and do not load while the compute domain is
in reset, so a compute reset cannot change them while the ring side copies
them. The snapshot carries no load count. A snapshot request counts as fresh
when it is raised on an edge at which the commit state before the edge is
snapshot.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - logic
   * - ``clk``
     - 0.935 ns
     - 10 ns
     - data path, delay line, active configuration, snapshot
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - ring node, shadow registers, commit state, status mirror

The two clocks are asynchronous. In ``func`` both ``scan_mode`` and
``scan_en`` are 0. In ``shift`` both are 1.

Resets
------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each passes through a plain two-flop
synchroniser (``cpr_rst_sync``) without asynchronous clear, for assertion and
release alike, so reset takes effect on one clean clock edge and its output is
timed as an ordinary single-cycle path (second review, case 4). In
``scan_mode`` the synchroniser is bypassed. All logic behind it uses a
synchronous reset, and the enable of every clock gate whose bank has a reset
value includes the synchronised reset (design review finding R2).

The internal reset of a domain is active on every edge at which the second
synchroniser flop holds the asserted value, that is from the second edge
after the edge that samples the port low to the first edge after the edge
that samples it high.

A ``clk`` reset clears the pipeline valid flags, the history flags, ``S`` and
``A``, the CORDIC changed flags, the causal phase (0) and table (256, 0), the
smoothed phase (0), ``dm_data`` and ``dm_frame`` (0), the active set (to its
reset values, with the active-set-at-reset flag set) and both acknowledges.
Blocks offered while the internal reset is active are dropped. The ring side
sees the compute domain in reset through a synchroniser and shows it in
``STATUS``.

A ``ring_clk`` reset drops packets, holds ``ring_out_valid`` low and
``ring_out_sop`` and ``ring_out_data`` at 0, clears the packet state, the
commit state and request, the status request and the mirror, and sets the
shadow-reset flag. The shadow registers return to their reset values only
from the third edge of the internal reset, so the request has fallen two ring
cycles before the shadows change and a load on the compute side cannot catch
them changing (second review, case 5). The active set and the data path run
on.

Each reset acts only while its clock runs. At power-up both clocks run while
the resets are asserted, and ``ring_rst_n`` is asserted no later than
``rst_n``. Otherwise a commit request that powers up set can load the shadow
registers' power-up contents into the active set when the compute reset
ends.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - covers
   * - ``rst_n``
     - 24 ``clk`` cycles (22.4 ns)
     - two synchroniser edges, one edge through the opened gates, and the
       ring side seeing both acknowledges low (three ring edges)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (32 ns)
     - two synchroniser edges, the two-edge shadow hold, and the compute
       side seeing both requests low

Register ring
=============

The ring node passes 8-bit beats with a valid and a start-of-packet flag. Each
beat is registered once, so ``ring_out_*`` follows ``ring_in_*`` by one ring
cycle. A packet is three beats: header, address and data. The protocol and the
register map are in the interface document.

Power
=====

Every register bank is clock-gated by the valid of the block that it holds or
by the change that it must follow. Valid flags are gated by their own input or
output (enable ``d | q``). The running sum follows the rule in `Running sum
and the causal window`_, and the causal CORDIC and table follow the changed
flag. From ECO eco1 on, a causal CORDIC pass starts only when the running sum
loads with ``A`` set, because the phase register discards every other pass.
The pre-add and product banks of the odd smoothing taps (``k`` = 1, 3, 5, 7,
9) follow the ``d | q`` rule on their data: a bank loads when an operand of
it is valid or non-zero, or when it holds a non-zero value to clear, and in
reset. At partial load both entries of an odd tap are invalid, so both banks
then hold zero. Only the delay-line pointer and the synchronisers run ungated. The gates
are kit ICG cells behind the wrapper ``cpr_cg`` with their test enable on
``scan_en``.

Operand isolation forces invalid and outside history entries to zero at the
running-sum adder and the smoothing pre-adders. It is part of the function,
and it keeps stale entries from toggling the weight multipliers.

Idle power is the clock tree above the gates, the gates and leakage. At
partial load every stage runs on alternate cycles, and with an even ``WINDOW``
so does the causal chain. With an odd ``WINDOW`` the running sum changes every
cycle, which is measured as a separate case. Standard-cell power is measured on
the final netlist at the typical corner with the activity of the testbench's
full, partial and idle runs. At most 25% of cells are SLVT. LVT gives the
flip-flops and clock buffers.

Clock-gate enables
------------------

Every gate is an instance of ``cpr_cg`` and is named below by its instance
path under ``cpr``, where ``k`` is the lane, the macro, the history entry or
the tap, and ``s`` the CORDIC stage. A gate is enabled at an edge when its
enable is high in the low phase of the clock before that edge. Cycle ``n``
counts from the edge ``t`` that captures a block in the input register, as in
the pipeline table. A gate of the first table is enabled at edge ``t+n`` only
when the block captured at ``t`` is valid, and never at an edge whose block at
its cycle is invalid. The input register gates follow ``eq_valid`` alone, so
they also load a block that the reset drops. Every gate whose bank has a reset
value is also enabled while the internal reset is active.

.. list-table:: Gates that follow one block
   :header-rows: 1

   * - cycle
     - gates
   * - 0
     - ``u_in.gen_lane[k].u_cg_lane``, ``u_derot_tent[k].gen_estimate.u_cg_est``
   * - 1
     - ``u_derot_tent[k].u_cg_product``, ``u_corr.gen_lane[k].u_cg_delay``,
       ``u_delay.gen_ram[k].u_ram.u_cg_write``
   * - 2
     - ``u_corr.gen_lane[k].u_cg_slice``
   * - 3
     - ``u_corr.u_cg_sum``
   * - 4 + k
     - ``u_history.gen_entry[k].u_cg_entry``
   * - 15
     - ``u_wiener.gen_tap[k].u_cg_pair``
   * - 16
     - ``u_wiener.gen_tap[k].u_cg_product``
   * - 17
     - ``u_wiener.u_cg_partial_i``, ``u_wiener.u_cg_partial_q``
   * - 18
     - ``u_wiener.u_cg_sum``
   * - 19
     - ``u_cordic_smooth.u_cg_fold``
   * - 18 + s
     - ``u_cordic_smooth.gen_stage[s].u_cg_stage`` (cycles 20 to 23)
   * - 24
     - ``u_cordic_smooth.u_cg_phase``, ``u_delay.gen_ram[k].u_ram.u_cg_read``
   * - 25
     - ``u_sincos_smooth.u_cg_table``
   * - 26
     - ``u_cg_final_est``, ``u_delay.gen_ram[k].u_ram.u_cg_data``
   * - 27
     - ``u_derot_final[k].u_cg_product``
   * - 28
     - ``gen_out[k].u_cg_round``
   * - 29
     - ``gen_out[k].u_cg_out``

The macro enables obey the same rule. ``wen_in`` is high at edge ``t+2`` and
``ren_in`` at edge ``t+25``, and only for a valid block.

.. list-table:: Gates that follow a flag or a change
   :header-rows: 1

   * - gates
     - enabled at an edge when
   * - ``u_in.u_cg_flag``, ``u_corr.u_cg_flag``, ``u_history.u_cg_flag``,
       ``u_wiener.u_cg_valid``, ``u_delay.u_cg_valid``,
       ``u_delay.gen_ram[k].u_ram.u_cg_flag``, ``u_cordic_smooth.u_cg_flag``,
       ``u_sincos_smooth.u_cg_flag``, ``u_cg_out_flag``,
       ``u_runsum.u_cg_flag``, ``u_cordic_causal.u_cg_flag``,
       ``u_sincos_causal.u_cg_flag``
     - a flag of the bank, or the flag that it loads from, is set
   * - ``u_runsum.u_cg_sum``
     - a valid block enters (cycle 4), a valid inside entry leaves (cycle
       ``4+W``), or a restart
   * - ``u_cordic_causal.u_cg_fold``, ``u_cordic_causal.gen_stage[s].u_cg_stage``
     - one edge and ``s`` edges after the running sum loads (eco1: loads
       with ``A`` set)
   * - ``u_cordic_causal.u_cg_phase``, ``u_sincos_causal.u_cg_table``
     - six and seven edges after the running sum loads with ``A`` set
   * - ``u_wiener.gen_tap[k].u_cg_pair``, odd ``k``, eco1
     - the reset, or cycle 15 of a valid block whose entry ``h[10-k]`` or
       ``h[10+k]`` is valid or whose pair bank holds a non-zero value
   * - ``u_wiener.gen_tap[k].u_cg_product``, odd ``k``, eco1
     - the reset, or cycle 16 of a valid block whose pair bank or product
       bank holds a non-zero value
   * - ``u_cfg_xfer.u_cg_active``
     - a commit load
   * - ``u_cfg_xfer.u_cg_acknowledge``, ``u_cfg_xfer.u_cg_snapshot``
     - a commit or status handshake is under way on the ``clk`` side
   * - every gate under ``u_ring``, and ``u_cfg_xfer.u_cg_commit``,
       ``u_cfg_xfer.u_cg_status`` and ``u_cfg_xfer.u_cg_mirror``
     - ring traffic, a commit or the status handshake, on ``ring_clk``

At idle the last gate of a block is ``u_cg_out_flag`` at edge ``t+30``, which
clears ``dm_valid``. The running sum and the causal chain are done by edge
``t+11+W``, at most ``t+27``. From edge ``t+31`` on, with no commit and no
reset, only ``u_cfg_xfer.u_cg_acknowledge`` and ``u_cfg_xfer.u_cg_snapshot``
may be enabled on ``clk``, because the status handshake repeats freely. Their
banks hold 3 and 21 flip-flops. The acknowledge gate is enabled on about half
of the edges at any load, and the snapshot gate once for each handshake. Both
macro enables stay low. A commit at idle also enables
``u_cfg_xfer.u_cg_active``, ``u_runsum.u_cg_sum`` and ``u_runsum.u_cg_flag``
for the restart, and ``u_cordic_causal.u_cg_flag``, ``u_cg_fold`` and the four
stage gates once within nine edges of the load. The causal phase and table
gates stay off because ``A`` is clear, so the causal estimate holds. With
eco1 only ``u_cordic_causal.u_cg_flag`` is enabled, because the restart loads
``A`` clear and no pass starts.

At partial load a valid block is captured at every other edge. Each gate of
the first table, and each macro enable, is then enabled at alternate edges
only, and never on the edges without a valid block at its cycle. The flag
gates are enabled at every edge, because a flag is set on each. With an even
``W`` a block leaves the running sum on the same alternate edges on which one
enters, so ``u_runsum.u_cg_sum`` and the fold, stage, phase and table gates of
the causal chain run on alternate edges too. With an odd ``W`` the leaves fall
between the entries, and those gates are enabled at every edge. With eco1 and
``W`` = 1 every other load empties the window, so the fold, stage, phase and
table gates run on alternate edges and only ``u_runsum.u_cg_sum`` at every
edge. The odd taps' pair and product gates stay off after the first valid
block. The configuration and ring gates behave as at idle.

RTL freeze
==========

The RTL is frozen at commit 69246de with ``LANES = 2``. Later RTL changes
need a reason from a report, a review or a failing test. The outline that
goes with it is a die of 168.369 by 112.972 um (19,021 um2) and a core of
166.158 by 110.700 um. The flow derives it from the synthesized area at 54%
utilization and an aspect of 1.5:1, which for the frozen RTL gives exactly
this outline.

Floorplan
=========

The outline is a rectangle of aspect 1.5:1, wide east-west, sized from the
synthesized cell area at a starting utilization of 54% (standard cells and
macros over the core). It is fixed at RTL freeze. With 9,587 um2 of
synthesized cells and four macros of 102 um2 each (commit bf32725), the core
is 166.2 by 110.7 um inside a die of 168.4 by 113.0 um.

The floorplan follows the data flow from west to east, and each lane keeps
the row band of its pins on both edges. Each band is as wide as its own
synthesized cell area needs at 60% local density, scaled to fill the core
beside the macro column:

.. list-table::
   :header-rows: 1

   * - band
     - cell area (um2)
     - x from the core's west edge (um)
     - contents
   * - input
     - 2,028
     - 0 to 33.2
     - input register, tentative derotators, slicers, correlator
   * - loop core
     - 1,544
     - 33.2 to 58.5
     - history, running sum, causal CORDIC and table
   * - smoothing
     - 4,029
     - 58.5 to 124.6
     - pre-adds, weight products, adder tree, smoothed CORDIC and table
   * - macro column
     - 408 (macros)
     - 124.6 to 137.7
     - four macros, each 2 um of halo and a 5 um pin channel to the east
   * - output
     - 1,741
     - 137.7 to 166.2
     - delay-line registers, final estimate, final derotators, output
       register
   * - north strip
     - 99
     - top 3 um, west of the macro column
     - ring node, shadow registers, configuration transfer

The core is taller than 82 um, so the four macros stand in one column, stacked
south to north in lane order and mirrored so that their pins face east. The
bands are reported by the flow and guide the review of placement. They are
not fenced, because the placer diverges on binding regions once timing-driven
resizing starts.

Signals route on M2 to M7. The grid has followpins on M1 and M2, straps on M5
and M6 at a 5.4 um pitch (and M5 straps at a 1.08 um pitch over the macros,
whose supply pins are M4 rails), M7 straps 0.544 um wide at a 5.4 um pitch,
and a mesh of M8 straps at a 5.4 um pitch and M9 straps at a 10.8 um pitch.
The supply pins are the M9 straps. The static drop must stay within 3% on each
rail with 1.2 mW added for each macro.

Clock tree
==========

The clock enters at the southwest corner. The planned split of the 350 ps
insertion limit at the slow corner is 100 ps for a trunk to the core centre,
100 ps for a balanced tree to about sixteen taps, 120 ps for the clock gate
and two buffer levels below each tap, and 30 ps of margin. Every sink, gated
or free-running, sits at the same depth below its tap, so that the port
registers arrive within 30 ps of the mean arrival (the sign-off rule on
ASAP7) and the skew stays within 80 ps. The macro clock pins hang on the
register tree.

Test
====

Scan replaces every flip-flop except the synchroniser stages. Eight chains on
``clk`` and one on ``ring_clk`` keep each chain under 500 flip-flops, and no
chain ends on a synchroniser's first stage. The scan ports are declared in the
RTL with ``scan_out`` tied low until the chains are stitched after placement.

Size
====

``LANES`` is set to the legal value whose placed cell count comes nearest
50,000 among those that carry four symbols a cycle. About 50,000 placed cells
was the estimate of the plan. ``LANES = 1`` places 58,281 cells (run r02) but
carries two symbols a cycle, so ``LANES = 2`` is the value. It places 78,571
standard cells (run r06), 57% above the estimate. The excess lies in the
arithmetic that the reference model fixes, and the design is neither padded
nor cut toward the estimate. The table counts the standard cells of run r06
by unit (``scripts/unit_cells.tcl``), without tap and fill cells. The release
database (run r12) places 79,188, after the closure flow of run r08.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - placed cells
   * - smoothing filter (``u_wiener``)
     - 1
     - 23,395
   * - tentative derotators (``u_derot_tent``)
     - 4
     - 12,927
   * - final derotators (``u_derot_final``)
     - 4
     - 12,487
   * - causal CORDIC (``u_cordic_causal``)
     - 1
     - 8,637
   * - smoothed CORDIC (``u_cordic_smooth``)
     - 1
     - 8,361
   * - output registers, estimate registers and repair buffers at the top
     - 1
     - 3,006
   * - block sum (``u_corr``)
     - 1
     - 2,188
   * - history (``u_history``)
     - 1
     - 1,408
   * - running sum (``u_runsum``)
     - 1
     - 1,261
   * - delay-line control (``u_delay``)
     - 1
     - 1,082
   * - cos/sin tables (``u_sincos_causal``, ``u_sincos_smooth``)
     - 2
     - 1,401
   * - clock tree
     - 1
     - 695
   * - ring node and configuration transfer (``u_ring``, ``u_cfg_xfer``)
     - 1
     - 1,122
   * - slicers, input register and reset synchronisers
     - 1
     - 601
   * - total
     -
     - 78,571
