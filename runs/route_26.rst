route_26: clock pins brought within the skew limit on extracted wires, trial
============================================================================

Input: the layout of run route_22 (that of run signoff_06) with a trial
step in the ECO stage, which is not in release 1.0. Run signoff_06 failed
the own clock report: core_clk's registers and SRAM pins spread from 2.025
to 2.843 ns at slow, since one branch of the IFFT's gated tree ends late on
extracted wires while the SRAM clock pins and the AFE port registers sit
early.

Change
------

The ECO stage already reads each clock pin's latency on its own
extraction. The trial step also takes the latest register's latency and
delays every SRAM clock pin to no more than 0.55 ns ahead of it (as well as
to no more than 0.28 ns ahead of the median, as before), and delays each
AFE port's data registers, rise-phase flip-flop and falling-edge flip-flop
together by the same chain of buffers, so that their relation stays. The
ECO read a median of 2.398 ns and a latest register at 2.790 ns::

  [INFO FLW-1110] Port a: registers from 2.076 ns, 2 buffers.
  [INFO FLW-1110] Port b: registers from 2.041 ns, 2 buffers.

Results
-------

=================================  ===============  ===============
figure                             signoff_06       route_26
=================================  ===============  ===============
core_clk skew at slow              0.818 ns         0.659 ns
core_clk skew at typical           0.660 ns         0.519 ns
core_clk skew at fast              0.533 ns         0.451 ns
earliest pin at slow               2.025 ns         2.179 ns
setup, slow (sign-off's slack)     +0.092 ns        -0.008 ns
hold (sign-off's slack)            +0.055 ns        +0.031 ns
hold buffers                       2.56%            2.82%
forwarded clocks, worst at fast    0.626 ns         0.615 ns
=================================  ===============  ===============

Sign-off's slack group failed on two of port b's data pads::

  fail output_setup/func/slow_1p08V_125C: -0.007701 ns (at least 0),
    u_core.u_tx_out.u_port_b.data[4]$_DFF_PN0_/Q to afe_b_data[4]

The typical corner now passes. At slow the latest register reads 2.838 ns
in sign-off's extraction against 2.790 in the ECO's, and the two SRAM pins
that took one buffer stayed at 2.18 ns, so the step needs a target with
that margin, about 0.5 ns behind the latest register. The buffers added to
port b's two branches cost its AFE setup 0.10 ns, since they sit below the
port's root and add on-chip variation to both paths. The step was not
kept. Before it goes into a whole run, the port groups should be delayed
above their root, where both paths share the delay.
