route_22: output stages with a slow falling edge
================================================

Input: run route_20 with each data pad's stage made of a
``sg13g2_nor4_1``, its four inputs joined, and a ``sg13g2_inv_4`` (commit
``1aba88b``).

Cause and change
----------------

At fast the falling data bind the match, because the output pad's fall is
0.44 ns faster than its rise at 10 pF (0.28 ns at slow). From the library's
tables, a NOR gate's output rises through its series pull-up much more
slowly than it falls (for ``sg13g2_nor4_1`` 0.38 against 0.13 ns at slow,
0.16 against 0.07 ns at fast), so a NOR and an inverter pass a falling data
edge later than a rising one. That moves the falling data at fast without
moving the rising data, which bound setup at slow in runs route_18 to
route_20.

Results
-------

Setup +0.092 ns and hold +0.055 ns. Every bit meets its clock within 0.5 ns
at slow, and the worst match at fast fell by 0.11 and 0.15 ns:

====  ====  =============  =============  =============  =============
port  data  route_20 slow  route_20 fast  route_22 slow  route_22 fast
====  ====  =============  =============  =============  =============
a     rise  0.332          0.345          0.451          0.401
a     fall  0.571          0.736          0.307          0.626
b     rise  0.260          0.291          0.283          0.312
b     fall  0.503          0.684          0.124          0.531
====  ====  =============  =============  =============  =============

The falling data now bind setup at slow as well (port b, 0.092 ns)::

  0.4086    3.0045 ^ afe_b_data_10_stage_nor/Y (sg13g2_nor4_1)
  0.1946    3.1990 v afe_b_data_10_stage_inv/Y (sg13g2_inv_4)
  4.1127    7.3118 v u_pad_afe_b_data_10.u_cell/pad (sg13g2_IOPadOut30mA)
  0.0942   11.4037   clock reconvergence pessimism
  0.0920   slack (MET)

Port a has 0.308 ns of setup slack and needs 0.126 ns more at fast, port b
0.092 and 0.031 ns. At about 2.3 ns of slow delay for each ns at fast,
both would close on paper with about 0.02 ns of setup left, which is less
than the ECO stage's reading of these paths differs from sign-off's (runs
route_23 and route_24). This layout is the one handed to the whole
sign-off.
