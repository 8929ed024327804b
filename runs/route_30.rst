route_30: data on the falling core_clk edge, first layout
=========================================================

Input: the RTL, constraints and flow of the release 1.2 work in progress,
from synthesis on. The netlist has 61,461 cells (61,402 before): each port's
data registers now take ``core_clk`` through an inverter.

Change
------

* The data registers of each AFE port are falling-edge flip-flops, and each
  forwarded clock rises on the rising edge of ``core_clk``
  (``tx_out_port``); the constraints generate the clocks from the
  rising-edge flip-flop.
* The clock repair gives each port a root branch as before, two
  ``sg13g2_inv_8`` leaves for the falling-edge flops (synthesis gave all 26
  of them one inverter), and a leaf of its own for the rising-edge flop,
  which is delayed to the early bound. The data stage (NOR and inverter) is
  kept.
* The repair's estimate of each data pad's delay still read the scan
  clock's falling edge, 20 ns into its period, so it saw the data 3 ns
  early and added no clock buffers. The ECO stage's step for late ports
  read the board's setup on two corners at once and added a 0.27 ns buffer
  to each clock.

Results
-------

Sign-off's slack group and the own checks on its extraction. Skews are the
data pad against its clock pad at the pins, negative where the data lead.

=====================  ================  ================
figure                 port a            port b
=====================  ================  ================
rise, slow             -0.500 to -0.387  -0.893 to -0.756
fall, slow             -0.336 to -0.279  -0.731 to -0.648
rise, fast             +0.072 to +0.089  -0.100 to -0.067
fall, fast             -0.145 to -0.129  -0.317 to -0.285
=====================  ================  ================

Port a is inside the window at both corners with its clock still about
0.15 ns late at slow. Port b fails at slow (0.893 ns): its root was shallow
(1.07 ns), so its falling-edge flops sat only 0.05 ns after the
rising-edge flop, against 0.49 ns on port a, and its clock got two more
inverter pairs and the ECO buffer. Setup at slow is +0.313 ns (port a),
core_clk skew 0.624 ns at slow (fail), and hold -0.037 ns at fast, from
port b's rising-edge flip-flop into the next flop of its scan chain: that
flip-flop's output is a clock net of ``afe_b_clk``, which the hold repair
leaves alone. Measured at fast, the scheme gives 0.15 to 0.32 ns where
release 1.1 gave 0.53 to 0.62 ns.
