route_06: forwarded clocks measured from the output checks
==========================================================

Cause and change
----------------

Runs route_03 and route_04 took the forwarded clock's delay from the
latest arrival at its pad, which the script read against the wrong edge,
and run route_05 read the output checks of the tester's clock in the
shift mode. This run measured each port's lag from the timer's own output
checks of ``afe_a_clk`` and ``afe_b_clk``: the capture clock's network
delay against each data pad's arrival. It delayed the AFE data registers
by that mean lag, and the delay buffers became sg13g2_buf_4.

Results
-------

The script read the data pads 0.33 and 0.58 ns ahead of their clocks and
delayed the registers by about that much::

  [INFO FLW-1003] Port a: data pads -0.331 ns behind the clock pad on average.
  [INFO FLW-1004] Port a: data pads -0.167 ns behind the clock pad after the delay.

The project's check of the forwarded clocks, on the extracted layout of
this run, still failed at both corners::

  port  data  least skew  most skew  worst match  bit  result
  a     rise  -1.386      -0.815     1.386        9    FAIL
  b     fall  -2.001      -1.435     2.001        3    FAIL

The output check for setup takes the early delay of the capture clock,
while the matching compares late with late and early with early. With 5%
on-chip variation on a 9 ns clock path the two differ by about 1 ns, so
the script's lag was about 1 ns short. The clock report failed too: skew
of 1.02 ns over ``core_clk`` at the slow corner, between carrier buffer 1
(1.935 ns) and the falling-edge flip-flop of port A (2.952 ns), which the
late falling edge of the input pad sets 0.8 ns behind the other registers.

The next runs move the falling-edge flip-flops instead of the data.
