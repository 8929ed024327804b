gate_05: latency and throughput of the ECO's routed netlist
===========================================================

Input: the routed netlist of run change_02 (``build/eco/layout/final.v``,
MD5 ``78ade2658074``), the ECO layout that the whole sign-off of release
1.3 builds, with the patched bench of commit ``78725fc``. Run in the
working checkout with the kit's cell, pad and SRAM models and timing off::

  make gate-figures GATE_NETLIST=build/eco/layout/final.v \
    GATE_BENCH=build/eco/source/tb/cutworm_tb.sv GATE_DIR=build/eco/gate

The bench's MAC sends six transfers after ``mac_buf_free`` falls and waits
2 to 6 cycles after it rises.

=================================  ======  ========  ===================
figure                             RTL     netlist   bound
=================================  ======  ========  ===================
``latency_short_guard_cycles``     4,147   4,147     at most 4,160
``latency_long_guard_cycles``      4,146   4,146     at most 4,160
``tx_msps_short_guard``            100.00  100.00    at least 99.9
``tx_msps_long_guard``             100.00  100.00    at least 99.9
=================================  ======  ========  ===================

Both runs ended in ``BENCH PASS`` (the workload in 184 s, the figures run
in 286 s), with every sample of both ports equal to the reference model's.
The RTL column is the bench's run on the patched RTL in run signoff_10.
Release 1.2 read 4,146 and 4,147 cycles (run gate_04): the strobe of a
burst is not locked to ``core_clk``, and the six-word MAC moves it by a
cycle within the two that the bench allows.
