route_31: both ports balanced by the clock repair
=================================================

Input: the netlist of run route_30 and the clock repair and ECO stage as
changed below.

Change
------

* Each data pad's delay counts from the edge at the port that starts its
  register's clock path, so the scan clock's edge no longer hides it.
* A port whose falling-edge flops sit more than 0.1 ns ahead of the late
  bound takes inverter pairs ahead of its root's last branch buffer. Port b
  took five (falling-edge flops 2.112 to 2.498 ns).
* The rising-edge flop goes 0.45 ns ahead of the falling-edge ones and no
  earlier than 0.1 ns after the early bound.
* Buffers between the clock's exclusive OR and its pad buffer delay the
  clock until a data pad leads its clock pad by 0.25 ns at slow on the
  repair's estimate: 4 on port a, 2 on port b.
* The ECO stage's late-port step is removed; it read the generated clocks
  with two corners loaded.

Results
-------

=====================  ================  ================
figure                 port a            port b
=====================  ================  ================
rise, slow             -0.482 to -0.365  -0.446 to -0.337
fall, slow             -0.317 to -0.257  -0.281 to -0.229
rise, fast             +0.032 to +0.060  +0.044 to +0.069
fall, fast             -0.183 to -0.159  -0.172 to -0.149
=====================  ================  ================

``forwarded_clocks`` passes at both corners: worst 0.482 ns at slow and
0.183 ns at fast. ``clock_report`` passes (core_clk skew 0.573 ns at slow)
and ``hold_buffers`` passes (2.64%). Setup at slow is +0.263 ns
(``afe_b_data[10]``). Hold still misses by 0.039 ns at fast on the same
scan path as in run route_30.

The repair's estimates read 0.37 and 0.35 ns of lead, and sign-off's
extraction 0.48 and 0.45 ns, so the clock is about 0.1 ns later there than
the repair aims. The rising data at slow are then 0.02 ns inside the limit.
