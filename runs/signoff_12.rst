signoff_12: whole sign-off of release 1.4
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``1b547e3``, signoff 1.6d, started at 02:41 and ended at 04:35 (1 h
54 min). The clone built the layout of run route_36 (netlist MD5
``8ba375145eaa``) in 4 minutes and its GDS in 34 minutes (the kit's metal
filler 17 and flow/fill.py with the 1.0 um bars 18). The sign-off command
took 69 minutes and the own checks 7. A local CI run of the same commit
and the quick timing of run route_36 ran beside it in its first hour.

Verdict
-------

``SIGNOFF OPEN cutworm_tx (not signed off): 26 passed; open: routing,
slack``. The longest groups::

  PASS  power        5 of 5 items passed, 1150 s
  PASS  mutants      2 of 2 items passed, 2046 s
  PASS  ir           2 of 2 items passed, 2181 s
  OPEN  routing      5 of 6 items passed, 2247 s
  PASS  drc          3 of 3 items passed, 3895 s
  PASS  lvs          30 of 30 items passed, 4160 s
  PASS  goals        7 of 7 items passed, 0 s

Both open groups fail only on pending rows. ``routing`` is open on its
``tool:`` row, tried again with the same reading: ``top_layer`` counts the
65 signal ports' bond pads on TopMetal2 as nets above Metal5. ``slack`` is
open on the AFE output setup at a 45/55% duty cycle of ``core_clk``::

  fail output_setup/func/slow_1p08V_125C: -0.22922 ns (at least 0), u_core.u_tx_out.u_port_a.data[3]$_DFF_NN0_/Q to afe_a_data[3]; 24 of 33 endpoints miss, by 5.046 ns in all
  fail output_setup/func/typ_1p20V_25C: -0.22176 ns (at least 0), ... 24 of 33 endpoints miss, by 5.047 ns in all
  fail output_setup/func/fast_1p32V_m40C: -0.21001 ns (at least 0), ... 24 of 33 endpoints miss, by 4.893 ns in all

Run route_36 gives the cause. Every other slack item passes. ``lock`` is
not applicable in the clone, and ``signoff lock`` in the working checkout
reads LOCK PASS. The own checks passed 10 of 10.

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              open    AFE output setup -0.229 ns (slow), -0.222
                            (typical), -0.210 (fast) at 45/55%; every
                            other setup item +0.128 ns or better
                            (``spi_mosi`` at slow); hold +0.043 ns (fast);
                            electrical 19 of 19
physical            pass    DRC clean (591 main rules and the density
                            rules after seal ring and fill), LVS 30 of 30,
                            antenna; routing open on its tool row only
power               pass    51.03 mW; IR drop 0.096% (1.15 mV) on VDD,
                            0.104% (1.25 mV) on VSS
function            pass    bench 9 of 9, gatesim 8 of 8, rtl 7 of 7,
                            equiv 6 of 6 (8,455 registers); coverage 100%
                            of lines and branches; mutants 30 of 30 and 19
                            of 20
goals               pass    7 of 7: 100 MS/s at both guard limits, latency
                            4,147 (G = 32) and 4,146 (G = 1,024) cycles,
                            die 9.892 mm2
own checks          pass    10 of 10: skew 0.511, 0.354 and 0.311 ns in
                            both modes (core and scan clocks), insertion
                            1.28 to 2.84 ns at slow; forwarded clocks 0.335
                            ns slow, 0.209 ns fast; utilization 51.95%;
                            hold buffers 2.52%; pad current 10.6 mA against
                            320 to 864 mA; scan shift through 2,113, 2,113,
                            2,113 and 2,114 bits; clock slew, TopMetal2
                            spacing, signal layers (0 of 73,368 nets above
                            Metal5) and the reset X check
==================  ======  ===============================================

The size check counts 57,401 cells without buffers and ties, and synthesis
gives 61,487. ``--record`` rewrote ``runs/signoff.csv``.

The control draw of mutants left one alive, ``rtl/unpacker.sv:248``, the
value of ``carrier_ready`` after a high half stuck at 1. The bench was
then run on a copy of the RTL with that change, and all four runs passed.
A probe of the walk under the full bench found the row queue down to one
row with no row landing only on the last row, where the value is not
used. A bounded check of the unpacker found one case where it matters, a
MAC interface reset one cycle after a dropped symbol's end marker is
taken (review finding W5), which the specification leaves open.

Before and after
----------------

========================================  ==================  ==================
figure                                    signoff_11 (1.3)    signoff_12 (1.4)
========================================  ==================  ==================
duty cycle in the constraints             50%                 45/55%
AFE setup, slow                           +0.079              -0.229 (pending)
SPI inputs                                from rising edge    from falling edge,
                                                              +0.128
hold                                      +0.041              +0.043
core_clk skew, slow / typical / fast      0.560/0.442/0.403   0.511/0.354/0.311
scan_clk skew, slow                       0.683 (unchecked)   0.511
forwarded clocks, slow / fast             0.239/0.147         0.335/0.209
IR drop, VDD                              0.18%               0.096%
power                                     52.27 mW            51.03 mW
cells after synthesis                     61,386              61,487
mutants caught                            30/30, 20/20        30/30, 19/20
========================================  ==================  ==================

The scan clock's skew in signoff_11 comes from the clock report page of
run handoff_05; its own check then ran in mode func only. The forwarded
clocks now lead their data less closely, since they are delayed on
purpose for the AFE setup.

Not run: the kit's extra DRC rules (``make drc-extra``), the gate-level
figures of ``make gate-figures`` (the sign-off's gatesim ran the four bench
runs on the synthesized and the final netlist), and a chip-level use of
the timing models and the LEF abstract.
