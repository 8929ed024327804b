route_01: first detailed route
==============================

The first run through detailed routing, with the clock tree of run cts_01,
the constraints read again on the built tree, setup and hold repair at
both corners with a hold margin of 0.1 ns, global routing with the
adjustments of the flow's configuration (0.65 on Metal2, 0.5 on Metal3 and
0.15 above) on tracks at the cells' grid, antenna repair and fill cells
without decap.

Timing closed at every stage before detailed routing. After the tree's
repair the flow read no setup violation at the slow corner and a worst
hold slack of +0.10 ns, with 918 hold buffers. At global routing the
repair added 434 more hold buffers and the worst setup slack was +0.01 ns.
Global routing ended with 1,254 gcell edges over the adjusted capacity,
all with free tracks, and the tightest gcell at 150%. Detailed routing took
30 s on 8 threads, but left 709 violations, none of them on signal nets::

  [WARNING DRT-9910] 709 violations are left after 8 rounds; this layout does not close.

======================  =====  ======================================================
violation               count  place
======================  =====  ======================================================
Cut Spacing, TopVia2    522    the eight supply pad feeds, where they cross the ring
Cut Short, TopVia2      128    the same
Short, Metal1           59     supply rails across the SRAMs
======================  =====  ======================================================

Both faults are in the supply grid and were there from run place_01, which
never reached detailed routing.

The row cutter of the floorplan had left 32 whole rows across the macros,
and the Metal1 rails that follow the rows shorted to the macros' Metal1. A
new step after the cutter (``rows.tcl``) cuts every row that still crosses
a macro or its 10 um halo into the pieces beside it.

Where a VDD or VSS strap of the same net crosses the ring under a feed,
the grid generator had already joined TopMetal1 to TopMetal2 there, and
the feed's own array of TopVia2 cuts landed on top of those cuts. The feed
now keeps a pitch away from every TopVia2 that the grid placed.

Not checked here
----------------

The layout was not streamed, and no sign-off check ran on it.
