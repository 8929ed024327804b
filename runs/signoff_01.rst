signoff_01: the first whole sign-off run
========================================

The sign-off command ran once in full on the layout of runs route_11 and
eco_01: ``build/layout/final.def`` and ``final.gds`` (with the kit's seal
ring and its metal fill), the netlist of synthesis from the same RTL, and
the limits as locked. The project's own checks ran on the same layout
with the sign-off run's extraction.

Sign-off
--------

=============  ======  ====================================================================
check          result  figure or first failure
=============  ======  ====================================================================
placement      pass    73,187 cells, 1,156,999 um2, utilization 50.0%
macros         pass    31 of 31
grid           pass    11 of 11
antenna        pass    no violation (bond pads and output pads have no gate area)
routing        FAIL    top_layer: 65 nets above Metal5, the signal pads' bond pad ports
parasitics     pass    every loaded net, three corners
corners        pass    12 of 12
slack          FAIL    output_setup/func/slow: -0.009 ns at ``afe_a_data[5]``, 6 of 33
                       endpoints, -0.035 ns in all
clocks         FAIL    clock-pin slew at typical 256.6 ps at
                       ``u_core.u_ifft.read_select_q[11]``, 1 of 8,458 pins over 150 ps
electrical     pass    19 of 19
sdc            pass    24 of 24
constrained    pass    19 of 19
exceptions     pass    3 of 3
power          pass    13.7 mW on the bench's workload at the typical corner
ir             pass    1.2 mV (0.10%) on VDD, 1.5 mV (0.12%) on VSS, fed at the pads
rtl            pass    7 of 7; equiv passed 6 of 6, gatesim 8 of 8
structure      FAIL    5 scan lockup latches not listed under [[allow]]
crossings      FAIL    stage 1 of the MAC reset synchronizer feeds lockup latch
                       ``scan_lockup_2_3`` besides its stage 2
=============  ======  ====================================================================

Setup at the slow corner is met everywhere but at the AFE data pads of
ports A and B against the board's window; worst hold is +0.060 ns at the
fast corner and +0.230 ns at the slow one. The shift mode meets setup by
2.04 ns.

Own checks
----------

================  ======  ================================================================
check             result  figure
================  ======  ================================================================
clock_report      FAIL    core_clk 2.100 to 3.119 ns at slow, skew 1.019 ns; 0.760 ns at
                          typical; 0.570 ns at fast; insertion within 3.5 ns everywhere
forwarded_clocks  FAIL    slow passes (worst 0.448 ns, port B falling data); fast fails,
                          falling data of both ports lead by up to 0.608 ns
hold_buffers      pass    2,740 cells, 34,956 um2, 3.02% of the cell area
clock_slew        pass    no clock-path limit in the constraints
pad_currents      FAIL    could not run: it reads the power of a sign-off report
                          that had not been written yet
tm2_spacing       pass    179 TopMetal2 shapes, none too close
utilization       pass    50.01%
scan_shift_sim    pass    every chain of the final netlist
reset_xprop       pass    no control output unknown after reset
================  ======  ================================================================

Diagnosis
---------

The skew of ``core_clk`` comes from the registers behind the IFFT's clock
gate, which reach 3.119 ns on the maximum-RC extraction, against 2.615 ns
on average for the IFFT and 2.100 ns for the earliest SRAM. The schedule
places the SRAMs on placement estimates, which saw that gated branch at
most 0.1 ns late. The forwarded clocks and the AFE setup window pull the
data pads in opposite directions: the board's setup at slow wants them
earlier, and the falling data at fast, 0.35 ns earlier than at slow
against their clocks, want them later.

The scan stitching keeps a synchronizer's second stage right behind its
first, but it put a lockup latch between the two stages of the MAC reset
synchronizer, as if they stood on different clock trees. Why was not
found yet. The latches themselves need an [[allow]] entry in the
sign-off configuration.

Not checked here
----------------

The checks drc, lvs, goals and record had not reported when this record
was written, 50 minutes into the run, and pad_currents waits for
the run's power figure. The run's log and report are in
``build/signoff_full``.
