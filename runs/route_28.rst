route_28: port delay ahead of the root branch's last buffer
===========================================================

Input: as run route_27, with each AFE port's two ``sg13g2_buf_4`` ahead of
the last buffer of its root branch, whose input net belongs to the branch
alone.

Results
-------

The tree kept its timing (latest register 2.842 ns at slow), and the own
clock report passed at every corner for the first time at this outline:

=====================  ==========  ========  ========
figure                 signoff_06  route_27  route_28
=====================  ==========  ========  ========
core_clk skew, slow    0.818 ns    0.713     0.578
core_clk skew, typical 0.660 ns    0.614     0.482
core_clk skew, fast    0.533 ns    0.567     0.456
setup (sign-off)       +0.092 ns   +0.042    +0.041
hold (sign-off)        +0.055 ns   +0.002    +0.010
hold buffers           2.56%       2.90%     2.90%
=====================  ==========  ========  ========

Two costs remain.

* Port b lost 0.051 ns of output setup although the delay is common to
  data and clock. The data leave on core_clk's rising edge and the
  forwarded clock on its falling one, and a buffer at slow passes a rising
  edge slower than a falling one (``clock_early_delay_2423224``: 0.139
  against 0.107 ns; ``clock_early_delay_2323223``: 0.171 against 0.129
  ns). The data's register clock moved 0.292 ns, the clock pad 0.213 ns;
  the reconvergence credit grew by 0.028 ns.
* Hold at fast fell to +0.010 ns, from ``ram_wmask[16]`` to the guard
  buffer's ``A_BM[16]``, whose clock pin took two buffers. The ECO's
  repair had left it at its 0.05 ns margin on its own extraction.

Not kept; both are addressed in run route_29.
