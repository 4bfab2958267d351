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

The stage gates follow ``stage_changed`` and are not changed. The flag gate
``u_cg_flag`` keeps its enable, so on a pass with ``A`` clear it loads a zero
into ``stage_changed[1]``.

The outputs are unchanged because a pass with ``A`` clear reaches the phase
register with ``stage_keep[5]`` clear and is discarded there, and it sets
``stage_changed[6]`` to zero, so the cos/sin table does not load either. A
pass with ``A`` set goes through the same registers as before and meets no
state left by a skipped pass, because every stage register of the pass is
loaded by the pass itself. ``u_cordic_smooth`` has ``in_keep`` tied high and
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
     - ``hist_valid[10] & (hist_valid[10-k] | hist_valid[10+k] | pair_held)``
   * - ``u_cg_product`` enable
     - ``valid[1]``
     - ``valid[1] & (pair_held | product_held)``

``pair_held`` is set when the pair bank holds a non-zero value
(``pair_i`` or ``pair_q``), and ``product_held`` when the product bank does
(``tap_product_i`` or ``tap_product_q``). This is the ``d | q`` rule of the
valid flags applied to data: a bank loads when its input brings a value or
when it must clear one that it holds. The centre tap and the even taps are
not changed, since their entries are valid at both full and partial load.

The outputs are unchanged because each skipped load would have written the
value that the bank already holds. With both entries invalid the pre-adder
output is zero, and a pair bank that loads nothing holds zero only when
``pair_held`` is clear. A product of a zero pair is zero, and a product bank
that loads nothing holds zero only when ``product_held`` is clear. Every
register of an odd tap therefore holds the same value as in release 1.0 on
every edge, and its next-state function is the same.

The banks have no reset. After reset they hold whatever they held before, as
in release 1.0, and the first valid block with a non-zero held value clears
them. A held value that is unknown in a four-state simulation makes the gate
enable unknown until the bank has loaded once.

Layout
======

The ECO adds gates only: an AND gate in the causal CORDIC, and for each odd
tap an OR tree over the pair and product registers with the two enable
gates. The new cells go on filler sites beside the gates that they drive, no
existing cell moves, the clock tree is not changed, and only the nets whose
pins change are routed again. The script is ``flow/eco1.tcl``, and
``make eco1`` runs it on the routed release database.
