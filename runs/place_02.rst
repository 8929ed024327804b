place_02: pad-side registers fixed at the core edge
===================================================

Cause and change
----------------

In run place_01 the AFE output flops sat by their pads, but the scan
chains, stitched after placement, tied some of them to flops deep in the
core, so the data arrivals of a port spread over more than 1.1 ns. The
floorplan now places the pad-side registers itself, after the macros: the
flop behind each AFE data pad, the two flops and the gate of each forwarded
clock, the MAC input capture flops and the flop of ``mac_buf_free``. Each
goes into the row nearest its pad, against the core edge, and is fixed
there::

  [INFO FLW-0901] Placed 47 pad-side cells at the core's west and east edges.

The stitching walks these fixed flops first and among themselves, from
neighbour to neighbour along the band, and none of them may end a chain.
``mac_valid`` and ``mac_sym_start`` reach their capture flops through logic,
so those two flops are left to the placer.

Results
-------

=======================================  ===============  ===============
figure                                   place_01         place_02
=======================================  ===============  ===============
worst setup slack, all groups            -5.441 ns        -4.386 ns
worst ``core_clk`` slack, placed         +0.636 ns        +1.303 ns
worst ``core_clk`` slack, repaired       +0.979 ns        +1.106 ns
total negative slack                     -105.69 ns       -100.88 ns
AFE data arrival, port A                 4.943 to 6.064   4.880 to 5.086
AFE data arrival, port B                 4.853 to 6.141   4.819 to 4.959
gcell edges over capacity                738              573
tightest gcell                           177%             151%
wire length                              6.08 m           6.09 m
scan wire between flops                  169 mm           175 mm
lockup latches                           4                5
=======================================  ===============  ===============

The spread of the data arrivals fell from 1.12 and 1.29 ns to 0.21 and
0.14 ns, within the 0.5 ns that the forwarded clocks allow. The latest
output flop now drives only its pad and the next flop of the band::

     2    0.097    0.326    0.570    0.570 ^ u_core.u_tx_out.u_port_a.data[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     2   10.000    2.439    4.320    5.086 ^ u_pad_afe_a_data_11.u_cell/pad (sg13g2_IOPadOut30mA)

The congestion and the internal paths did not suffer. The worst
``core_clk`` path, before and after the repair, is the read of the guard
buffer into ``guard_rdata``. The asynchronous group's tightest recovery
check after the repair is +0.397 ns, into the falling-edge flop of port A's
forwarded clock, which has half a cycle.

The setup failures that remain are the AFE outputs under ideal clocks, as
in run place_01. This floorplan is kept.

.. image:: place_02.png
   :width: 45%

.. image:: place_02_congestion.png
   :width: 45%

Not checked here
----------------

The matching of each forwarded clock with its data can only be measured
once the clock tree exists. The reset to the forwarded clocks' falling-edge
flops has half a cycle, and its recovery margin must be watched through the
tree and repair.
