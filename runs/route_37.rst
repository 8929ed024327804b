route_37: release 1.5 laid out from its RTL
===========================================

Input: the RTL of release 1.5, which is release 1.4 with the feed
scheduler's symbol index kept through a MAC interface reset (run
repairs_02), and the constraints and layout scripts of release 1.4
unchanged. ``make build/layout/final.def THREADS=4`` in the working
checkout at commit ``4d00b5a`` built it in about 12 minutes with synthesis,
and ``make layout THREADS=8`` in the clean clone of run signoff_13 built the
same netlist again (MD5 sum beginning ``6429998bf286`` in both).

Synthesis gives 61,478 cells, 8,453 of them registers, against 61,487 and
8,455 in release 1.4. We did not trace which two registers synthesis
merged or dropped. The floorplan, pad ring, macro places, power grid and
clock tree scripts are those of run route_36, and the picture shows the
same arrangement.

Results
-------

Sign-off's slack and electrical groups (``signoff run --only
slack,electrical -j 4``) on the layout of the working checkout:

=========================  ===========================  ===========================
figure                     route_36                     route_37
=========================  ===========================  ===========================
AFE setup, slow            -0.229 (24 of 33 miss)       -0.230 (24 of 33 miss)
AFE setup, typical         -0.222                       -0.224
AFE setup, fast            -0.210                       -0.210
other setup, slow          +0.128 (``spi_mosi``)        +0.315 (IFFT stage 11 to
                                                        the 1,024 delay line)
hold, fast                 +0.043                       +0.057
electrical                 19 of 19                     19 of 19
=========================  ===========================  ===========================

The AFE output setup at a 45/55% duty cycle misses as in route_36, for the
reason given there, and stays in ``signoff/pending``. The whole sign-off of
this layout is run signoff_13, where sign-off's extraction left one pin of
net ``_009485_`` open.
