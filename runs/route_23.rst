route_23: weaker stage inverters, rejected
==========================================

Input: run route_22 with an ECO step that gives each bit's stage inverter
the weakest size (down to ``sg13g2_inv_1``) that keeps the bit's setup
slack above 0.05 ns on the ECO's extraction.

Every bit took ``sg13g2_inv_1``. Sign-off read setup -0.011 ns on port b
where the ECO had read +0.064 ns, and the match at fast did not move:

====  ====  =============  =============  =============  =============
port  data  route_22 slow  route_22 fast  route_23 slow  route_23 fast
====  ====  =============  =============  =============  =============
a     rise  0.451          0.401          0.194          0.303
a     fall  0.307          0.626          0.319          0.629
b     rise  0.283          0.312          0.034          0.213
b     fall  0.124          0.531          0.137          0.535
====  ====  =============  =============  =============  =============

A weak inverter gives the pad a slow input edge. The pad's rising delay
grows with its input transition (about 0.5 ns per ns at slow and 0.4 at
fast) and its falling delay hardly at all, so the step delayed the rising
data, which did not need it, and not the falling data. The step was removed.
