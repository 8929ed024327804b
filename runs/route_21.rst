route_21: further data stages on extracted wires, rejected
===========================================================

Input: run route_20 with an ECO step that adds one more ``sg13g2_buf_4`` to
every bit of a port while its setup slack on the ECO's extraction stays
above 0.25 ns (up to three rounds).

The ECO read 0.427 and then 0.299 ns on port a and 0.289 ns on port b, and
added two stages to port a and one to port b. Sign-off then read::

  fail output_setup/func/slow_1p08V_125C: -0.20027 ns (at least 0),
    u_core.u_tx_out.u_port_a.data[11]$_DFF_PN0_/Q to afe_a_data[11]; 13 of 33 endpoints miss

====  ====  =============  =============  =============  =============
port  data  route_20 slow  route_20 fast  route_21 slow  route_21 fast
====  ====  =============  =============  =============  =============
a     rise  0.332          0.345          0.282          0.200
a     fall  0.571          0.736          0.283          0.616
b     rise  0.260          0.291          0.191          0.232
b     fall  0.503          0.684          0.384          0.633
====  ====  =============  =============  =============  =============

Each stage cost about 0.27 ns of setup at slow on port a and 0.36 ns on
port b, for 0.05 to 0.06 ns of match at fast. The ECO reads the new stages without their wires' parasitics, and
even before the step its reading of port a was 0.08 ns kinder than
sign-off's (0.427 against 0.346 ns). The step was removed.
