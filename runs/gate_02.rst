gate_02: latency and throughput of the routed netlist of run route_29
=====================================================================

Input: the routed netlist of run route_29 (``build/layout/final.v``, MD5
``d37656d8d9c6``), the same file as the layout of the whole sign-off run
signoff_07 built on its clean clone. Run by ``make gate-figures`` in the
working checkout, with the kit's cell, pad and SRAM models and timing off.
The testbench's workload run and its figures run go side by side, two
threads each.

=================================  ======  ========  ===================
figure                             RTL     netlist   bound
=================================  ======  ========  ===================
``latency_short_guard_cycles``     4,146   4,146     at most 4,160
``latency_long_guard_cycles``      4,147   4,147     at most 4,160
``tx_msps_short_guard``            100.00  100.00    at least 99.9
``tx_msps_long_guard``             100.00  100.00    at least 99.9
=================================  ======  ========  ===================

Both runs ended in ``BENCH PASS`` (the workload in 102 s, the figures run
in 165 s), with every sample of both ports equal to the reference
model's::

  CHECK latency spread: pass 3 bursts from 4146 to 4147 cycles
  SUMMARY 14 checks, 3 bursts, 1 chip reset releases, 0 errors, 5642.5 us simulated

The RTL column is the bench of run signoff_06; the RTL has not changed
since. Timing is not simulated here, since sign-off times the netlist.
