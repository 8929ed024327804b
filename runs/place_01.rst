place_01: first floorplan at global placement
=============================================

This run took the synthesized netlist of 61,528 cells (8,573 registers)
through the floorplan, the pad ring, the macros, the power grid and one
global placement, and then stitched the scan chains and built the scan
enable tree. The netlist names the two carrier buffers ``g_buffer[0]`` and
``g_buffer[1]`` inside ``feed``. The flow's copy of the netlist had them
renamed to the specification's ``u_carrier_buf0`` and ``u_carrier_buf1``,
since the macro script finds every SRAM by that name.

Floorplan
---------

The die is 2603.52 x 3905.28 um and the core 1813.44 x 3110.94 um, sized
for 52% utilization once the clock tree and repair have added 15% to the
cells (the derivation stands in the flow's configuration). After the scan
swap the cells and macros fill 49.1% of the core::

  [INFO FLW-0501] Die 2603.52 x 3905.28 um, core 1813.44 x 3110.94 um, height to width 1.500.
  [INFO FLW-0503] Cells 1104050 um2, macros 1664351 um2, core 5641503 um2, utilization 49.1%.
  [INFO FLW-0303] Macro rows take 1402.05 um of the core's 3110.94 um, bands 102.24 um.
  [INFO FLW-0308] Channel between north_north and north_south is 440.66 um.
  [INFO FLW-0308] Channel between middle_north and middle_south is 289.46 um.
  [INFO FLW-0308] Channel between south_north and south_south is 287.24 um.

The ring is fed by the eight core supply pads. Four feeds had to narrow to
fit between the other net's TopMetal1 straps::

  [INFO FLW-0704] u_pad_vdd_north_0.u_cell feeds VDD on the north, 60.0 um wide with 567 vias.
  [INFO FLW-0704] u_pad_vss_north_0.u_cell feeds VSS on the north, 40.0 um wide with 396 vias.
  [INFO FLW-0404] Checked 82 TopMetal2 shapes.

Results
-------

=======================================  ==========================
figure                                   value
=======================================  ==========================
worst setup slack, all groups            -5.441 ns (``afe_b_data``)
worst ``core_clk`` slack, placed         +0.636 ns
worst ``core_clk`` slack, repaired       +0.979 ns
total negative slack                     -105.69 ns
AFE data arrival, port A                 4.943 to 6.064 ns
AFE data arrival, port B                 4.853 to 6.141 ns
gcell edges over capacity                738
tightest gcell                           177%, at (1260, 1764) um
wire length                              6.08 m
scan chains                              4 x 2,143 flops, 4 lockup latches, 169 mm
=======================================  ==========================

The internal paths meet with about 1 ns to spare. Every failing path ends
at an AFE output. Their clocks are generated on the output pads from the
falling-edge flops, and with ideal clocks the generated clock carries none
of the 4.3 ns pad delay that its data pay, so these slacks wait for the
clock tree. What this stage does decide is the load on each output flop.
The data arrivals of each port spread over 1.1 to 1.3 ns, far beyond the
0.5 ns by which a forwarded clock may differ from its data.

Timing-driven placement had put every output flop within 100 um of its pad.
The spread comes from the scan chains, stitched after placement, which
hang long wires on some of these flops. The worst one, the flop of
``afe_b_data[6]``, drives the scan input of
``u_core.u_feed.spi_read_memory[2][2]`` 1.45 mm away, a load of 0.262 pF::

     2    0.262    1.616    1.335    1.335 ^ u_core.u_tx_out.u_port_b.data[6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     2   10.000    2.439    4.334    6.141 ^ u_pad_afe_b_data_6.u_cell/pad (sg13g2_IOPadOut30mA)

The next run fixes the pad-side registers at the core edge, where the
stitching can recognize them and chain them among themselves.

The congestion map (below, right; each hatched box is a 40 um tile with an
edge over capacity) shows scattered overflow, thickest in the middle
channel near the column gap and between ``u_delay_512`` and
``u_delay_256``. With 0.3% of the die over capacity, the channels hold.

.. image:: place_01.png
   :width: 45%

.. image:: place_01_congestion.png
   :width: 45%

Checks of the hooks
-------------------

Two copies of the flow scripts, each with one fault, showed that the flow
stops by itself. With the minimum macro gap raised to 60 um, which the
40 um column gap breaks, the macro placement ended the flow::

  [WARNING FLW-0307] u_core.u_feed.u_carrier_buf0.u_macro is within 60.0 um of u_core.u_feed.u_carrier_buf1.u_macro.
  [ERROR FLW-0310] 6 macro placement faults.

With the SRAM straps removed from the grid, the supply check ended it::

  [WARNING PSM-0039] Unconnected instance u_core.u_ifft.u_delay_256.u_macro/VSS! at location (1754.455um, 1383.925um).
  [ERROR PSM-0069] Check connectivity failed on VSS.
  [ERROR FLW-0405] 2 supply faults.

Both ended with make's exit status 2.

Not checked here
----------------

Hold, the clock tree, detailed routing, IR drop and DRC were not run. The
supply check at the grid covers the macros and pads. The standard cells'
rails are judged only after legal placement, which this run did not reach.
