route_35: SRAM inputs with slow edges buffered, the layout for release 1.2
==========================================================================

Input: the layout of run route_33 before its ECO stage, and the ECO stage
of the commit that adds the step below. The netlist's MD5 sum begins
``ae2c2b0d7554``.

Change
------

After the hold repair, each SRAM input whose edge is over 0.45 ns at slow
on global-route estimates takes an ``sg13g2_buf_2`` beside the pin. 14 pins
took one: nine of the codebook's (up to 0.932 ns on ``A_ADDR[2]``), four
of carrier buffer 1's and one of the 512-deep delay line's. Nothing else
changed against run route_33.

Results
-------

Sign-off's slack and electrical groups (``signoff run --only
slack,electrical``) and the own checks on their extraction:

=========================  ========  ========
figure                     route_33  route_35
=========================  ========  ========
electrical                 not run   19 of 19
setup, slow                +0.080    +0.079
recovery, AFE data, slow   +0.608    +0.592
hold, fast                 +0.045    +0.041
core_clk skew, slow        0.580     0.560
core_clk skew, typical     0.462     0.442
core_clk skew, fast        0.407     0.403
hold buffers               3.36%     3.36%
forwarded clocks, slow     0.238     0.239
forwarded clocks, fast     0.147     0.147
=========================  ========  ========

The forwarded-clock table is that of run route_33 within 0.001 ns. The
datapath reset reaches the AFE data registers as a half-cycle recovery
path, since they take the falling edge, and keeps 0.59 ns at slow. This
layout goes into the whole sign-off of release 1.2.
