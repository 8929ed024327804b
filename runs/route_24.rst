route_24: delay cells bit by bit, rejected
==========================================

Input: run route_22 with an ECO step that puts between each bit's NOR and
inverter the slowest of eight buffers and delay cells, and up to two more,
while the bit's setup slack on the ECO's extraction stays above 0.08 ns.

Port a took a ``sg13g2_dlygate4sd2_1`` on every bit and a ``sg13g2_buf_1``
more on bits 6 to 11, and the ECO read 0.15 to 0.22 ns of slack. Port b
took none (0.15 to 0.18 ns). Sign-off read setup -0.181 ns on port a's
bit 1, where the ECO had read +0.217 ns, and +0.095 ns on port b:

====  ====  =============  =============  =============  =============
port  data  route_22 slow  route_22 fast  route_24 slow  route_24 fast
====  ====  =============  =============  =============  =============
a     rise  0.451          0.401          0.065          0.245
a     fall  0.307          0.626          0.239          0.563
b     rise  0.283          0.312          0.285          0.312
b     fall  0.124          0.531          0.126          0.530
====  ====  =============  =============  =============  =============

The ECO's slack was 0.4 ns kinder than sign-off's on a bit with new
cells, and 0.06 to 0.08 ns kinder on port b without them, so it cannot
steer a trim of a few hundredths. The step was removed.
