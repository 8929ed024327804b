place_06: the 52% outline at global placement
==============================================

Input: the netlist of run route_04's synthesis, unchanged since, and the
floorplan of commit ``9160f04``. The die shrinks from 2603.52 x 3905.28 um
to 2568.00 x 3852.00 um, so that cells and macros fill 52% of the core
(the derivation is in the specification, section "Floorplan"). The macro
placement, pad ring and grid scripts find their sizes from the core and
the die, so the floorplan was fitted again by the same scripts::

  [INFO FLW-0501] Die 2568.00 x 3852.00 um, core 1777.92 x 3058.02 um, height to width 1.500.
  [INFO FLW-0303] Macro rows take 1402.05 um of the core's 3058.02 um, bands 84.48 um.
  [INFO FLW-0308] Channel between north_north and north_south is 427.1 um.
  [INFO FLW-0308] Channel between middle_north and middle_south is 281.9 um.
  [INFO FLW-0308] Channel between south_north and south_south is 279.68 um.

The first try stopped at the supply feeds::

  [ERROR FLW-0703] No room for the feed from u_pad_vss_south_1.u_cell between the other net's straps.

With the pads spread over the shorter south side, a VDD strap of the 90 um
pitch crosses the middle of that pad, which leaves 25 um on either side,
and the narrowest feed was 30 um. The feed script now also tries 20 um.
That feed is 20 um wide with 144 vias, and the other seven are 40 to 60 um.
Each pad carried 10.7 mA in run signoff_05, on the previous outline.

Review of the placement
-----------------------

``flow/place_report.tcl`` on the global placement, in the functional mode
at slow with ideal clocks (the AFE output paths fail there until the tree
gives the forwarded clocks their latency):

=======================================  ===============  ===============
figure                                   place_05         place_06
=======================================  ===============  ===============
core                                     1813 x 3111 um   1778 x 3058 um
utilization at placement                 50%              51%
worst ``core_clk`` slack, repaired       +1.137 ns        +0.963 ns
gcell edges over capacity                397              1,514
VDD drop, worst cell (default activity)  36.8 mV          50.8 mV
VSS drop, worst cell (default activity)  34.4 mV          45.5 mV
=======================================  ===============  ===============

The review's global route, run without the flow's layer adjustments,
shows 1,514 gcell edges over capacity. The picture marks the 122 tiles of
40 um that hold one, most at the mouths of the channels by the column gap
and beside ``u_guard_buf``. The flow's own global route of the same
placement ended with 1,703 gcell edges over the adjusted capacity, all
with free tracks (1,897 in the record of run route_17), so detailed routing
went ahead (run route_18). The channel weights were kept, since no channel
showed a band of overflow across it. The drop estimate rose with the denser
core. The sign-off analysis with the testbench's activity is the one that
counts, and it read 0.10% on the previous outline (run signoff_05).

.. image:: place_06.png
   :width: 45%

.. image:: place_06_congestion.png
   :width: 45%
