route_09: the forwarded clocks' output stage
============================================

Cause and change
----------------

In run route_07, port B's forwarded clock took 0.84 ns from the clock pin
of its falling-edge flip-flop to the flop's output and another 0.80 ns
through the exclusive OR to the pad's input, where a data flip-flop takes
0.5 to 0.7 ns to its pad::

  u_core.u_tx_out.u_port_b.fall_phase$_DFF_NN0_/CLK rise 7.102
  u_core.u_tx_out.u_port_b.fall_phase$_DFF_NN0_/Q rise 7.940
  u_core.u_tx_out.u_port_b.u_clock_xor.u_cell/X rise 8.743

Synthesis leaves both phase flip-flops at sg13g2_sdfrbpq_1, and the
library has sg13g2_xor2_1 only. This run sizes the two flip-flops of each
port up to sg13g2_sdfrbpq_2 and puts an sg13g2_buf_4 between the gate and
the pad. On the placement of run route_07 that took 1.1 ns off port B's
clock. The AFE data registers are then delayed by the lag measured as the
project's check measures it, late against late, at the slow corner.

Results
-------

The project's check of the forwarded clocks on the extracted layout:

====  ====  =====================  =====================
port  data  slow, least/most skew  fast, least/most skew
====  ====  =====================  =====================
a     rise  -0.027 / 0.160         -0.217 / -0.134
a     fall  -0.247 / -0.035        -0.607 / -0.486
b     rise  -0.199 / 0.050         -0.260 / -0.148
b     fall  -0.420 / -0.146        -0.651 / -0.501
====  ====  =====================  =====================

The slow corner passes. At the fast corner the falling data pads lead
their clocks by up to 0.65 ns, 0.35 ns more than at the slow corner, and
fail by up to 0.15 ns. The final setup check of the flow read -0.13 ns
(TNS -1.01 ns), the recovery of the datapath reset into the IFFT's
delay-line mask register.

The clock report still failed on skew (0.869 ns at slow, 0.678 at typical,
0.536 at fast): the registers behind the IFFT's clock gate reach 2.86 ns
on extracted wires, against a mean of 2.44 ns, while the placement
estimates of the schedule saw them at 2.60 ns at most.
