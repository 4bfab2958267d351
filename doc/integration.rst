=================
Integration notes
=================

The DSP places 28 ``cpr`` slices in one column, each taking two symbol times
of both polarizations from the 56-symbol equalizer vector. This document
gives what chip integration needs beyond the interface document.

Placement and pins
==================

The slice is a rectangle of 168.4 by 113.0 um (aspect 1.5:1) with its
equalizer pins on the west edge and its demapper pins on the east edge, lane
by lane from south to north, so that neighbouring slices in a column do not
cross their data. The register ring enters and leaves on the north edge, so
the ring runs from slice to slice up the column. ``clk`` sits on the west
edge at the southwest corner, where the spine tap of the column lands.
``rst_n`` and the scan ports are on the south edge.

Clocks and resets
=================

``clk`` is 1.069 GHz (0.935 ns) and ``ring_clk`` 250 MHz, asynchronous to it.
Both run at 100 MHz in scan shift. Port timing assumes the equalizer's data
arrives at most 420 ps after the clock at the slice's registers and that the
demapper needs its data 375 ps before the next edge. Both are measured from
the mean clock arrival at the slice's registers, so the chip's clock spine
must deliver ``clk`` to the slice pin with the insertion delay of the slice
(at most 350 ps to every register) taken into account.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each must
stay low for its minimum length in the specification. Either may be asserted
alone. The ring may be reset while the data path runs on.

Register ring
=============

The slices form one daisy chain. Slice ``n`` of the chain is addressed with
hop count ``n``. A packet that reaches its slice leaves it as done, so the
firmware at the end of the ring sees every addressed packet once, with the
read data in place. A broadcast write reaches every slice and is the way to
commit a new configuration to all slices at once.

Power grid
==========

The slice's supply pins are its M9 straps (VDD and VSS, 1.6 um wide on a
21.6 um pitch). The chip mesh joins them from above. M8 and M9 carry no
signals inside the slice. The slice's own static drop is budgeted within 3%
of the supply, which the chip must leave when it shares out its own budget.

Hand-off views
==============

The hand-off set is the GDS, the LEF abstract, Liberty models at SS and FF
(each written in a session with one corner loaded), the netlist, the SPEF of
each corner and the SDC of each mode. The flow writes the GDS, the netlist
and the SPEF in its final stage. The LEF abstract and the Liberty models are
not produced yet. The four ``fakeregfile_32x46`` macros have only a typical
timing view, so every timing figure that passes through them is an estimate.
