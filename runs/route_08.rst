route_08: a branch of its own for each falling-edge flip-flop
=============================================================

Cause and change
----------------

The forwarded clock rises on the falling edge of ``core_clk``, which the
input pad passes in 0.95 ns at the slow corner against 0.15 ns for the
rising edge. Clocked from a leaf of the tree, each falling-edge flip-flop
came 0.6 ns behind the other registers (3.10 to 3.15 ns against a mean of
2.51 ns). That set the domain's skew, and the forwarded clocks trailed
their data.

Run route_07 gave each of the two flip-flops a branch of sg13g2_buf_8 at
300 um steps from the trunk behind the pad. Port B's flop came to 2.24 ns,
but port A's, 3 mm north of the pad, only to 2.99 ns through ten
buffers. This run starts each branch at the net of the tree that reaches
the flop first, by latency plus 0.55 ns a millimetre, and delays it from
there to 0.3 ns ahead of the registers, where the SRAMs are::

  [INFO FLW-1005] Port a: falling-edge flop latency 3.145 to 2.398 ns against 2.208, 2 branch and 0 delay buffers.
  [INFO FLW-1005] Port b: falling-edge flop latency 3.103 to 2.166 ns against 2.208, 3 branch and 3 delay buffers.

Results
-------

On the extracted layout, at the slow corner:

=====================================  ==============  ==============  ==============
figure                                 route_06        route_07        route_08
=====================================  ==============  ==============  ==============
falling-edge flops, ports A and B      2.95, 2.95 ns   2.87, 2.17 ns   2.23, 2.09 ns
core_clk skew, with SRAMs              1.017 ns        0.912 ns        0.782 ns
port A data against clock, worst       1.606 ns        1.476 ns        0.798 ns
port B data against clock, worst       2.001 ns        1.294 ns        1.254 ns
=====================================  ==============  ==============  ==============

Both ports still failed the 0.5 ns match at both corners, the data pads
0.3 to 1.25 ns ahead of their clocks. The rest of the lag is in the clock's
output stage, which the next run takes on.
