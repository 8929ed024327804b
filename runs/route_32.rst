route_32: clock buffers by the nearest step, scan hold cells
============================================================

Input: the netlist of run route_30 and the clock repair as changed below.

Change
------

* The clock buffers after each port's exclusive OR stop at the count whose
  estimated lead is nearest 0.25 ns, since sign-off read about 0.1 ns more
  lead than the estimate in run route_31: 3 on port a (0.243 ns), 1 on
  port b (0.222 ns).
* Every load of a forwarded clock's flip-flop output other than its gate
  (the next flop of a scan chain) takes an ``sg13g2_dlygate4sd3_1``. The
  hold repair does not buffer these outputs, which are clock nets of the
  generated clocks, and the scan path from port b's rising-edge flop missed
  hold by 0.039 ns in run route_31.

Results
-------

=====================  ================  ================
figure                 port a            port b
=====================  ================  ================
rise, slow             -0.215 to -0.151  -0.223 to -0.156
fall, slow             -0.073 to -0.017  -0.081 to -0.022
rise, fast             +0.131 to +0.147  +0.124 to +0.143
fall, fast             -0.089 to -0.069  -0.096 to -0.071
=====================  ================  ================

``forwarded_clocks`` passes with its worst bit at 0.223 ns (slow) and
0.147 ns (fast). Setup at slow is +0.079 ns (``afe_a_data[4]``) and hold
+0.016 ns at fast (carrier buffer 1's byte mask), so the scan path now
meets hold. ``clock_report`` fails by 0.001 ns: core_clk's pins spread
0.601 ns at slow, from 2.513 to 3.114 ns on one IFFT leaf. The delay
cells moved the placement, and the tree and the routing came out about
0.1 ns later than in run route_31. The ECO stage now brings early pins
to within 0.47 ns of the latest register rather than 0.5 ns.
