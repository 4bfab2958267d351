=====================
CPR slice interface
=====================

This document gives what is seen at the ports and registers of ``cpr``. The
numerics and the pipeline are in the specification. Times below are counted
in edges of the clock that samples the port.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - west, southmost
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - compute reset, active low
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - west
     - a block is offered
   * - ``eq_frame``
     - in
     - 1
     - ``clk``
     - west
     - frame marker of the block
   * - ``eq_data``
     - in
     - ``40*LANES``
     - ``clk``
     - west
     - samples, lane ``k`` in bits ``20k+19:20k``
   * - ``dm_valid``
     - out
     - 1
     - ``clk``
     - east
     - a derotated block is presented
   * - ``dm_frame``
     - out
     - 1
     - ``clk``
     - east
     - frame marker, delayed with its block
   * - ``dm_data``
     - out
     - ``40*LANES``
     - ``clk``
     - east
     - derotated samples, same layout as ``eq_data``
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ``ring_clk``
     - north
     - beat from the previous slice
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ``ring_clk``
     - north
     - beat to the next slice
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - shift enable, clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - south
     - scan chains

Port timing in ``func``: ``eq_*`` arrive at most 420 ps after the clock at the
registers, ``dm_*`` must be valid 375 ps before it, and the ring ports have
2.0 ns on either side. The equalizer and demapper pins of lane ``k`` sit in one
row band, ascending from south to north in bit order, with ``eq_valid``,
``eq_frame``, ``dm_valid`` and ``dm_frame`` between the X and Y lanes.

Data stream
===========

The stream has no back-pressure. A block offered with ``eq_valid`` high is
captured at the next ``clk`` edge, unless the compute domain is in reset, and
appears on ``dm_*`` exactly 29 edges later. ``eq_data`` and ``eq_frame`` are
ignored while ``eq_valid`` is low. Blocks may arrive on any pattern of cycles.
Full load is ``eq_valid`` high on every cycle, partial load (the 200G mode)
every other cycle, and idle is ``eq_valid`` held low.

``dm_data`` and ``dm_frame`` change only together with ``dm_valid`` high, are
zero after reset and hold their last value otherwise.

A block offered during a compute reset is dropped. The first block offered in
the cycle after the internal reset ends is accepted and treated as the first
block after reset: its estimate is the reset estimate (phase 0), and its
smoothed estimate sees no valid neighbours older than itself.

Register ring
=============

Beats
-----

A beat is ``ring_in_data`` with ``ring_in_valid`` high. ``ring_in_sop`` marks
the first beat of a packet. Every beat is passed to ``ring_out_*`` one ring
cycle later, changed as below. A cycle with ``ring_in_valid`` low gives
``ring_out_valid`` low, while ``ring_out_sop`` and ``ring_out_data`` hold.
Beats of one packet may have gaps of any length.

A packet is three beats:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - header (``sop`` high)
     - 7:6
     - operation: 0 done, 1 write, 2 read, 3 broadcast write
   * -
     - 5:0
     - hop count
   * - address
     - 7:0
     - register address
   * - data
     - 7:0
     - write data, or the read value on the way out

Header handling
---------------

.. list-table::
   :header-rows: 1

   * - header in
     - this slice
     - header out
   * - write or read, hop count 0
     - executes the packet
     - operation done, hop count 0
   * - write or read, hop count n > 0
     - passes it on
     - same operation, hop count n - 1
   * - broadcast write
     - executes the packet
     - unchanged
   * - done
     - passes it on
     - unchanged

Changing an executed header to done keeps every later slice from executing
it again, so only the addressed slice acts (second review, case 1). The
firmware at the end of the ring sees done on every addressed packet that
reached its target.

Every beat with ``sop`` high starts a new packet, a done header included.
After its data beat a packet is complete, and later beats without ``sop``
pass unchanged. A broadcast header passes unchanged whatever its hop bits.
A write is executed on the edge that registers its data beat. A read replaces
the data beat with the register value, read on that edge. An address beat or
data beat outside a packet is passed on unchanged. A header that arrives
before the data beat of the packet in progress abandons that packet, which is
passed on unexecuted, and starts a new one.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00 to 0x0A
     - ``WEIGHT0`` to ``WEIGHT10``
     - read, write
     - 7:0
     - ``64 - 4k``
   * - 0x0B
     - ``WINDOW``
     - read, write
     - 4:0
     - 16
   * - 0x0C
     - ``SLICE_LEVEL``
     - read, write
     - 7:0
     - 128
   * - 0x0D
     - ``COMMIT``
     - write
     - 0
     - reads 0
   * - 0x0E
     - ``STATUS``
     - read
     - 4:0
     - see below
   * - 0x10, 0x11
     - ``CAUSAL_PHASE``
     - read
     - 7:0, then 1:0
     - 0
   * - 0x12, 0x13
     - ``SMOOTH_PHASE``
     - read
     - 7:0, then 1:0
     - 0

Register reads and writes reach the shadow set. ``WINDOW`` stores bits 4:0 as
written and reads them back. The data path clamps the value to 1..16. Unused
bits read 0, and reads of 0x0F and of 0x14 to 0xFF return 0. Writes to
``STATUS``, to the phase addresses and to unused addresses are ignored.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - a commit is in progress
   * - 1
     - dropped
     - a write arrived while busy and was dropped; cleared when a commit starts
   * - 2
     - compute reset
     - the compute domain is in reset (synchronised)
   * - 3
     - active default
     - set by a compute reset, cleared by the next commit load (from the
       status mirror)
   * - 4
     - shadow default
     - a ring reset has returned the shadow set to its reset values; cleared
       when a commit starts

A ring reset clears the dropped bit, the phase hold register and the whole
status mirror, so bit 3 reads 0 until the first snapshot after the reset
arrives, a few ring cycles later. During a compute reset bit 3 keeps its
last mirrored value while bit 2 is set. Reads and the busy test use the
register values from before the edge that executes the beat. At the rated
clock periods and with neither domain in reset, the mirror that bit 3 and a
read of 0x10 return was taken by the compute side at most 12 ring cycles
before the edge that executes the read.

Phase reads
-----------

The phases are 10 bits wide and span two addresses. A read of 0x10 copies the
whole status mirror (both phases of one snapshot) into a hold register and
returns bits 7:0 of the causal phase from it. Reads of 0x11, 0x12 and 0x13
return the hold register, so firmware reads 0x10, 0x11, 0x12 and 0x13 in that
order to get both estimates of one snapshot without tearing (design review
finding R6). A read of 0x11 to 0x13 without a read of 0x10 returns the last
hold.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to 0x00 to 0x0D while busy
     - dropped, ``STATUS`` dropped bit set; the shadow set is unchanged
   * - a write to ``COMMIT`` with bit 0 clear, while not busy
     - ignored, no commit starts
   * - a write to 0x0E to 0xFF, busy or not
     - ignored, and never sets the dropped bit
   * - a commit while ``rst_n`` is asserted
     - the request stays high, and the compute side loads on the first edge
       after its reset ends; busy clears as usual
   * - ``rst_n`` after the load and before the snapshot
     - busy clears on the first snapshot requested after the ring side saw
       the acknowledge fall. If the reset cleared the acknowledge before the
       ring side saw it, the request is still high when the reset ends, the
       compute side loads the shadow set again, and ``STATUS`` shows the
       loaded set. Otherwise ``STATUS`` shows the active set at reset values.
       The active set is whole in either case.
   * - ``ring_rst_n`` during a commit
     - the request falls at once and the shadow set returns to its reset
       values two ring cycles later; the active set holds either the old or
       the new set whole; ``STATUS`` shows shadow default, and firmware must
       write every shadow register before the next commit
   * - a phase read while the mirror refreshes
     - the read of 0x10 takes one whole snapshot, so the two bytes of each
       phase always belong together
   * - a read of an unused address
     - returns 0
   * - a short packet, or one cut by a new header
     - passed on unexecuted
   * - a broadcast write
     - executed by every slice, passed on unchanged
   * - a block offered during a compute reset
     - dropped; the first block after the reset ends is accepted
   * - packets during a ring reset
     - dropped, ``ring_out_valid`` low. The internal reset ends two ring
       edges after ``ring_rst_n`` is sampled high, so firmware must leave
       the first two ring cycles after the release idle

Firmware sequence
=================

To change the configuration, firmware writes the shadow registers it needs,
writes 1 to ``COMMIT``, and polls ``STATUS`` until busy is clear. At the rated
clock periods and with neither domain in reset, busy clears within 20 ring
cycles of the edge that executes the ``COMMIT`` write, or of the end of a
compute reset that comes after it. After a ring reset alone (shadow default
set) firmware must write every shadow register before that commit, because
the active set still holds the values of the last commit.

Acquisition
-----------

With the reset configuration the loop locks only to a carrier within 18
degrees of its estimate, modulo 90 degrees (specification, Configuration). To
acquire a carrier at any phase, firmware runs this sequence while traffic
flows, after the compute reset or whenever the link comes up:

1. Write 0 to ``SLICE_LEVEL``, write 1 to ``COMMIT`` and poll ``STATUS``
   until busy is clear.
2. Wait 2,500 ring cycles (10 µs).
3. Write 128, or the operating level, to ``SLICE_LEVEL``, write 1 to
   ``COMMIT`` and poll until busy is clear.

With ``SLICE_LEVEL`` 0 every decision is 3 or -3 on each axis, which widens
the pull-in range, but the estimate can still rest about 24 degrees from the
carrier. It leaves that point only through the fluctuation of the windowed
sum, so the lock time has no fixed bound. The reference model, for 16QAM at
the nominal levels with Gaussian noise of 5 LSB rms on each axis, measured
the estimate within 18 degrees of the carrier, and staying there, at most
3,040 compute cycles (2.8 µs) after the load of step 1, at every carrier
phase in steps of 1 degree across the 90-degree range. It ran 20 noise draws
at each phase at full and partial load and at ``LANES`` = 2 and 4, and 100
draws at full load and ``LANES`` = 4, the slowest case. After step 3 the loop
locked in every run of the whole sequence (10 noise draws at each phase, both
loads and both lane counts, run r22).
