route_02: supply grid mended, first clock schedule
==================================================

Cause and change
----------------

Run route_01 left 709 router violations in the supply grid. This run cut
the 1,014 rows that came within 10 um of a macro into the pieces beside
it, and kept the feeds' TopVia2 cuts clear of the grid's own, which
took 0 to 54 cuts off each feed::

  [INFO FLW-0312] Cut 1014 rows that crossed a macro.
  [INFO FLW-0704] u_pad_vdd_north_0.u_cell feeds VDD on the north, 60.0 um wide with 513 vias.

The same run brought the first clock schedule after the tree, ahead of
the repair: each SRAM clock pin delayed to 0.3 ns ahead of the mean
register latency, and the AFE port registers delayed to meet their
forwarded clocks.

Results
-------

==================================  ===============  ===============
figure                              route_01         route_02
==================================  ===============  ===============
router violations                   709              0
worst setup slack, global route     +0.01 ns         +0.01 ns
gcell edges over adjusted capacity  1,254            1,257
cell area                           1,135,546 um2    1,150,108 um2
==================================  ===============  ===============

The schedule did not work as meant. Each delay buffer was placed at the
centre of its SRAM, up to 390 um from the clock pin, so that the first
buffer alone added 0.24 to 0.94 ns and several SRAMs ended later than the
registers::

  [INFO FLW-1002] Core clock registers: 7979, mean latency 2.604 ns.
  [INFO FLW-1001] u_core.u_feed.u_carrier_buf0.u_macro/A_CLK: latency 1.865 to 2.802 ns against 2.304, 1 buffers.

The AFE targets came out negative, because the forwarded clock's delay at
its pad was taken from the start of its own path, which is the pad, and
read as zero. The script now places each buffer at the clock pin, and
measures both pads from the edge of the clock that launches them.
