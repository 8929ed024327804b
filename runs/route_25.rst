route_25: 16 mA pads for the forwarded clocks, rejected
=======================================================

Input: run route_22 with the forwarded clocks' pads changed to
``sg13g2_IOPadOut16mA`` in the RTL, and a fixed delay cell in each
port's output stages (``sg13g2_dlygate4sd2_1`` on port a,
``sg13g2_buf_1`` on port b).

Cause
-----

From the kit's Liberty at 10 pF, the 16 mA pad rises 0.16 ns later than
the 30 mA pad at slow and 0.01 ns later at fast. A timing view of run
route_19 with the two clock pads' cell swapped read the clock pads 0.167
ns later at slow and 0.011 ns later at fast. Setup at slow would gain
about 0.16 ns, which the delay cells were to spend on the match at fast.

Results
-------

Setup +0.074 ns and hold +0.043 ns. In sign-off's setup paths the pad
cell itself was 0.151 ns slower at slow and 0.010 ns at fast, as the
Liberty gives. Port b's clock pad arrived 0.173 ns later at slow and
0.008 ns at fast, and port a's 0.229 ns later at slow, since its root
moved deeper in the new placement. The match at fast did not move:

====  ====  =============  =============  =============  =============
port  data  route_22 slow  route_22 fast  route_25 slow  route_25 fast
====  ====  =============  =============  =============  =============
a     rise  0.451          0.401          0.397          0.309
a     fall  0.307          0.626          0.438          0.626
b     rise  0.283          0.312          0.269          0.239
b     fall  0.124          0.531          0.261          0.535
====  ====  =============  =============  =============  =============

The clock schedule, which delays the data registers toward their clock as
far as its estimate of the setup window allows, took the delay cells back
off the registers' tree, and port b's bits spread by 0.12 ns at fast
against 0.06 ns. The RTL change was reverted, so the RTL stays as frozen at
commit ``ff64462``, and the stages kept no delay cell.
