route_34: a second slew repair after hold, rejected
===================================================

Input: the layout of run route_33 before its ECO stage, and an ECO stage
that repairs slew and capacitance again after the hold repair, and hold
once more after that.

Cause
-----

The whole sign-off run signoff_08 failed ``electrical`` on the layout of
run route_33: nine inputs of the codebook SRAM had edges of up to 0.991 ns
at slow against the macro's 0.595 ns limit (``A_DIN[19]``, ``A_ADDR[2]``,
``A_DIN[23]`` and others). Each is driven by the last of a string of
``sg13g2_dlygate4sd3_1`` cells that the hold repair put in, 250 to 360 um
from the pin. The slack group, the only one that runs route_30 to route_33
were judged by, does not look at slew.

Results
-------

The second slew repair inserted 64 buffers and left two codebook pins over
the limit (``A_DIN[23]`` at 0.901 ns). It also rebuilt the buffer tree of
the datapath reset toward port a, with an ``sg13g2_buf_1`` and 12 more
buffers in it, and the recovery check at ``u_port_a.data[5]``, a half-cycle
path now that the data registers take the falling edge, missed by 2.41 ns
(+0.61 ns in run route_33). Hold at fast missed by 0.063 ns at the carrier
buffer's ``A_ADDR[7]``.

===========================  ========  ========
figure (sign-off, slow)      route_33  route_34
===========================  ========  ========
recovery, AFE data           +0.608    -2.410
codebook input slew, worst   0.991     0.901
hold, fast                   +0.045    -0.063
===========================  ========  ========

The change is rejected. The ECO stage instead gives each SRAM input whose
edge is over 0.45 ns at slow after the hold repair a buffer of its own
beside the pin.
