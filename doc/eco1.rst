=====================================
ECO eco1: partial-load clock gating
=====================================

ECO eco1 changes the enables of two groups of clock gates on the routed
release database. The function of the block does not change: every output
is bit-exact with release 1.0 in every cycle, so the reference model and the
testbench stay as they are. The frozen RTL in ``rtl/`` also stays as it is.
The change is the patch ``eco/eco1.patch``, which the build applies to a copy
of the RTL, and the layout change is a script on the routed database.

The change aims at partial load (a valid block on alternate edges). Release
1.0 reads 65.1% of full-load power there at ``WINDOW`` 1 and 59.7% at
``WINDOW`` 15, against the specification's 60%.

Causal CORDIC passes without a result
=====================================

The causal CORDIC starts a pass on every edge after the running sum loads.
The pass carries the flag ``A`` of that load (input ``in_keep``), and the
phase register takes the pass's result only when ``A`` is set. A pass with
``A`` clear therefore loads the fold register and all four stage registers
and then ends without effect. With an odd ``WINDOW`` at partial load the
running sum changes on every edge, and at ``WINDOW`` 1 every other load
empties the window, so half of all passes have ``A`` clear.

After the ECO a pass starts only when the running sum loads with ``A`` set:

.. list-table::
   :header-rows: 1

   * - signal in ``u_cordic_causal``
     - release 1.0
     - eco1
   * - ``u_cg_fold`` enable
     - ``in_changed``
     - ``in_changed & in_keep``
   * - ``stage_changed[1]`` next value
     - ``in_changed`` (zero in reset)
     - ``in_changed & in_keep`` (zero in reset)
   * - ``u_cg_flag`` enable
     - ``in_changed | (|stage_changed) | rst``
     - ``(in_changed & in_keep) | (|stage_changed) | rst``

The stage gates follow ``stage_changed`` and are not changed. The flag gate
takes the same start, so that it keeps the ``d | q`` rule of the valid
flags.

The outputs are unchanged because in release 1.0 a pass with ``A`` clear
reaches the phase register with ``stage_keep[5]`` clear and is discarded
there, and it sets ``stage_changed[6]`` to zero, so the cos/sin table does not
load either. After the ECO such a pass never starts. The phase gate needs
``stage_changed[5]`` as well as ``stage_keep[5]``, so a stale keep flag left in
stage 5 cannot open it. A stage register loads only on an edge on which its
changed flag is set, so a pass with ``A`` set reads only registers that the
pass loaded itself, and it meets no state left by a skipped pass. ``u_cordic_smooth`` has ``in_keep`` tied high and
is not changed. In scan shift the test enable opens every gate, as before.

The fold and stage registers of the causal CORDIC then hold the last pass
with ``A`` set instead of the last pass. Only an equivalence check against the
patched RTL can compare them register by register.

Odd smoothing taps
==================

At partial load the valid blocks sit on every second history entry, so for
odd ``k`` both ``h[10-k]`` and ``h[10+k]`` are invalid whenever ``h[10]`` is
valid. Isolation then feeds zero to the pre-adder, and the pair bank and the
product bank of tap ``k`` reload zero on every valid block. After the ECO the
two banks of an odd tap (``k`` = 1, 3, 5, 7, 9) load only when the new value
can differ from the held one:

.. list-table::
   :header-rows: 1

   * - gate in ``u_wiener.gen_tap[k]``, odd ``k``
     - release 1.0
     - eco1
   * - ``u_cg_pair`` enable
     - ``hist_valid[10]``
     - ``rst | (hist_valid[10] & (hist_valid[10-k] | hist_valid[10+k] | pair_held))``
   * - ``u_cg_product`` enable
     - ``valid[1]``
     - ``rst | (valid[1] & (pair_held | product_held))``

``pair_held`` is set when the pair bank holds a non-zero value
(``pair_i`` or ``pair_q``), and ``product_held`` when the product bank does
(``tap_product_i`` or ``tap_product_q``). This is the ``d | q`` rule of the
valid flags applied to data: a bank loads when its input brings a value or
when it must clear one that it holds. The centre tap and the even taps are
not changed, since their entries are valid at both full and partial load.

Outside reset the outputs are unchanged because each skipped load would
have written the value that the bank already holds. With both entries invalid
the pre-adder output is zero, and a pair bank that loads nothing holds zero
only when ``pair_held`` is clear. A product of a zero pair is zero, and a
product bank that loads nothing holds zero only when ``product_held`` is
clear.

The banks have no reset value, but both load in reset. An enable that reads
its own bank would otherwise stay unknown for good in a four-state simulation
at partial load, because an odd tap then never has a valid entry. The history
flags clear on the first reset edge, so the pair loads zero from the second
and the product from the third, well inside the minimum internal reset of 22
edges. After a reset the odd banks therefore differ from release 1.0 until
the next block with a valid centre entry, which reloads both designs' banks
before ``F`` reads them, so only the outputs, not the registers, match one to
one. A reset of a single edge would load the product from the old pair, which
the minimum reset rules out.

``make check-eco1-equiv`` proves this formally for both changed modules: the
frozen and the patched module, started in the same state and given the same
inputs in every cycle with the test enable low, give identical outputs in
every cycle (k-induction, complete). The datapath that both copies share (the
weight multipliers and the micro-rotations) is cut in the main proofs and
proved equal in separate runs. With the test enable free the outputs differ,
because scan capture exposes the banks that the ECO loads differently.

Layout
======

The ECO adds gates only. The scan flip-flops give only an inverted output,
so the netlist forms each term from those:

.. list-table::
   :header-rows: 1

   * - term
     - cells
   * - ``in_changed & in_keep``
     - one NOR2 of the two inverted outputs, which replaces ``sum_changed``
       at the fold gate, at the AND that loads ``stage_changed[1]`` and in the
       OR tree of the flag gate
   * - ``pair_held``, ``product_held``
     - AND trees of five inputs a gate at most over the inverted outputs of
       the 32 pair and 48 product flip-flops of each odd tap, grouped by
       location
   * - pair enable
     - NAND3 of the two inverted entry flags and the pair's zero flag, then
       AO21 with ``hist_valid[10]`` and the reset
   * - product enable
     - NAND2 of the two zero flags, then AO21 with ``valid[1]`` and the reset

The entry flags and the reset come from far away. Each is taken from the copy
of its net, among the root and the nets that buffers and inverters drive from
it, that lies nearest the gate and keeps at least 50 ps of setup slack, through
a new buffer or inverter beside that copy's driver, so the long wire loads
neither the copy nor its paths. A first trial that read the entry flags
straight from their flip-flops lost up to 116 ps on the pre-add paths.

The new gates draw about 0.05 mW at full load, so before the edits every SLVT
cell with at least 100 ps of setup slack takes its LVT twin, which has the
same footprint and pins. Then every LVT and SLVT logic cell of the causal
loop (running sum, causal CORDIC and causal table) with at least 30 ps of
setup slack takes its RVT twin, and the swaps on or beside any path that ends
under 10 ps are undone until no such path is left. The loop runs on every
edge at an odd ``WINDOW``, so its logic draws as much at partial load as at
full load (run r19). After the route and the extraction, the cells of any
path under 8 ps of setup slack take their SLVT twins, as the release flow's
final stage does, so that the ECO's own losses are won back without moving a
cell (in run r16 it found no such path). Neither swap touches a cell that
drives a clock net or a clock gate.

The new cells go on filler sites beside the gates that they drive or read, no
existing cell moves, the clock tree is not changed, and only the nets whose
pins change are routed again. The script is ``flow/eco1.tcl``, and
``make eco1`` runs it on a copy of the routed release results. The swap on
the extracted wires runs afterwards in a session of its own
(``flow/eco1_timing.tcl``) on the database as routed, because a database
written after extraction streams with broken wires.

A new cell can take the last access point of a pin on a net that keeps its
wires, and the router then stops with DRT-1231 when it rips that net up. The
router has by then taken every wire out of the database, so the pin is
listed and the session ends. ``make eco1`` then runs the ECO again from the
release copy, at most twice more, and the listed pins' nets are routed anew
with the touched ones (run r21).
