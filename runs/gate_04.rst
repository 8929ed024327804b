gate_04: latency and throughput of the routed netlist of run route_35
=====================================================================

Input: the routed netlist of run route_35 (``build/layout/final.v``, MD5
``ae2c2b0d7554``), the layout that the whole sign-off of release 1.2
builds. Run by ``make gate-figures`` in the working checkout, with the
kit's cell, pad and SRAM models and timing off. The testbench's workload
run and its figures run go side by side, two threads each. The bench samples the AFE ports on the rising edge of
``core_clk``, where the AFE samples them now that the data leave on the
falling edge.

=================================  ======  ========  ===================
figure                             RTL     netlist   bound
=================================  ======  ========  ===================
``latency_short_guard_cycles``     4,146   4,146     at most 4,160
``latency_long_guard_cycles``      4,147   4,147     at most 4,160
``tx_msps_short_guard``            100.00  100.00    at least 99.9
``tx_msps_long_guard``             100.00  100.00    at least 99.9
=================================  ======  ========  ===================

Both runs ended in ``BENCH PASS`` (the workload in 137 s, the figures run
in 242 s), with every sample of both ports equal to the reference
model's::

  CHECK latency spread: pass 3 bursts from 4146 to 4147 cycles
  SUMMARY 14 checks, 3 bursts, 1 chip reset releases, 0 errors, 5642.5 us simulated

The RTL column is the bench's latency run on the RTL of commit
``3f9ed0c``. Timing is not simulated here, since sign-off times the
netlist.
