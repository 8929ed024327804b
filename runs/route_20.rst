route_20: matched output stages
===============================

Input: run route_19 with a ``sg13g2_buf_4`` in front of every data pad,
beside its register, as the clock pad takes one beside its gate (commit
``b1fc2fb``), and the nets up to the pads kept from the repair.

The stage gives every data bit the same cell and a like wire to its pad,
which should narrow the spread of each port's bits. Setup +0.227 ns and
hold +0.043 ns. The spread of port a's falling data at fast narrowed from
0.14 to 0.11 ns, but the worst match did not improve:

====  ====  =============  =============  =============  =============
port  data  route_19 slow  route_19 fast  route_20 slow  route_20 fast
====  ====  =============  =============  =============  =============
a     rise  0.453          0.400          0.332          0.345
a     fall  0.646          0.776          0.571          0.736
b     rise  0.204          0.262          0.260          0.291
b     fall  0.398          0.637          0.503          0.684
====  ====  =============  =============  =============  =============

The stage's delay lowered the data's lead before the schedule (from 1.01
to 0.86 ns on port a and from 1.47 to 1.31 ns on port b, on its
estimate), and the schedule, which delays the registers toward the clock
as far as its estimate of the setup window allows, then delayed them less.
The falling data still lead their clock at fast by 0.68 to 0.74 ns. A second run of the same scripts read the
same figures to the picosecond.
