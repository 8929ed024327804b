cts_01: the tree builder's first tree
=====================================

This run took the netlist of the renamed carrier buffers (61,389 cells,
8,453 registers) through placement again and built the clock trees with
the flow's stock settings for IHP, a fanout of 8 at the leaves and 100 um
between buffers, before any timing repair. The placement matched run
place_05: 8,453 flops swapped, 4 chains of 2,113 or 2,114 flops, 5 lockup
latches, 1,210 scan enable buffers.

The core clock tree came out 50 levels deep, with 2,453 buffers::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers
  [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
  [INFO CTS-0901]  Latency 3212.8 - 4447.6 ps, skew 1234.8 ps, largest slew at a register 84.7 ps, wire 207365 um

Its latency is over the 3.5 ns insertion delay limit. The tree builder
reaches the far corners of a 3.1 mm core with small buffers at short
distances. We then built trees in scratch sessions on the same placement,
at the slow corner with placement parasitics, and let the builder pick
sg13g2_buf_16 at the root and use the full capacitance limit of its cells.

=================================  ===============  ===============
figure                             stock settings   buf_16 root
=================================  ===============  ===============
core_clk latency                   3.21 to 4.45 ns  1.72 to 3.02 ns
core_clk tree levels               50               17
core_clk buffers                   2,453            1,451
mac_clk latency                    1.90 to 2.60 ns  1.49 to 2.24 ns
spi_sclk latency                   2.17 to 2.75 ns  1.65 to 2.35 ns
=================================  ===============  ===============

The builder's own figures of skew count the clock gates' input pins, which
it clocks early. Measured at the registers alone (run route_01), the
second tree spreads its flops over 0.14 ns and clocks every SRAM 0.6 to
0.9 ns ahead of them. That tree was kept. Its first buffers run as a trunk
from the ``core_clk`` pad at (1262, 140) um north to (1292, 1622) um, 330 um
south of the core centre, where the tree branches. We kept that trunk
rather than place one by hand.
