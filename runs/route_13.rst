route_13: the clock tree on extracted wires
===========================================

Input: the layout of run route_12, rebuilt by ``make layout`` at commit
``25c887a``. The whole sign-off run on it (run signoff_02) and the flow's own
extraction both showed the core clock's registers spread far wider than the
placement estimates that the clock schedule works on.

What was seen
-------------

Latencies of every ``core_clk`` clock pin (flip-flops, latches and SRAM
pins, the AFE port registers and the forwarded clocks' flops aside) were
listed in an OpenSTA session at the slow corner on the flow's extraction of
the routed layout (``6_final.spef`` of the ECO stage):

* 1.939 to 2.804 ns, 0.865 ns of skew. A late cluster of about 240 registers
  near the core's centre came at 2.5 to 2.8 ns, behind tree buffers of
  ``sg13g2_buf_4`` that took 0.2 to 0.3 ns each; the SRAM clock pins came
  0.25 to 0.45 ns ahead of the registers' median.
* The slowest clock-pin edge at the typical corner was 147 ps on that
  extraction, and 192 ps on sign-off's (``clknet_leaf_6__000744_``, three
  IFFT delay-line registers at the far end of a leaf net).

Changes, one at a time, each judged on the same extraction
-----------------------------------------------------------

=====================================================  ===============  =========
change                                                 core_clk pins    skew (ns)
=====================================================  ===============  =========
route_12 as built                                      1.939 to 2.804   0.865
tree buffers ``sg13g2_buf_8`` and up (``CTS_ARGS``)    1.873 to 2.673   0.800
ECO: slowest of the last three buffers sized up for    1.873 to 2.533   0.660
pins 0.15 ns after the median (9 buffers)
ECO: SRAM pins more than 0.28 ns ahead get delay       2.022 to 2.525   0.503
buffers (3 pins, 4 buffers)
ECO: clock pins with slow edges move to a sibling      2.022 to 2.470   0.448
buffer of their leaf (2 nets)
=====================================================  ===============  =========

After the last step the slowest clock-pin edge at typical was 98 ps on the
flow's extraction, at the AFE port registers, whose nets the schedule
drives and the ECO leaves alone. Setup and hold stayed met on the flow's
extraction (worst hold +0.08 ns).

Not checked here
----------------

Sign-off did not run on these layouts; run route_14 carries the same
changes with those of the next step.
