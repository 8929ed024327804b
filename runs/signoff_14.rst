signoff_14: whole sign-off of release 1.5 with the final DEF's wire order
=========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``b63ac8b``, signoff 1.6d, started at 17:32 and ended at 19:35 on
2026-12-28 (2 h 3 min, alone on the machine but for short OpenROAD
sessions). The clone built release 1.5's netlist and layout again; the
repair stage's DEF is the one of run signoff_13 (SHA-256 ``c4290e72…``),
so the shapes and the GDS's source are those of route_37. The final DEF is
that DEF with the statements of net ``_009485_`` reversed by the flow's new
step (run def_order_01)::

  def_order: 73826 routed signal nets read, 1 split: _009485_
  def_order: after reordering, 0 split:

Verdict
-------

``SIGNOFF OPEN cutworm_tx (not signed off): 26 passed; open: routing,
slack``. Release 1.5 is not signed off: both open items are rows of
``signoff/pending``, as in run signoff_12.

``parasitics`` now passes at all three corners (``3 of 3 items passed``).
``routing`` is open on its ``tool:`` row only (the bond pads on TopMetal2),
tried again with the same reading, and ``slack`` on the AFE output setup
at a 45/55% duty cycle only::

  fail output_setup/func/slow_1p08V_125C: -0.22988 ns (at least 0), u_core.u_tx_out.u_port_a.data[2]$_DFF_NN0_/Q to afe_a_data[2]; 24 of 33 endpoints miss, by 5.139 ns in all
  fail output_setup/func/typ_1p20V_25C: -0.22363 ns (at least 0), u_core.u_tx_out.u_port_a.data[2]$_DFF_NN0_/Q to afe_a_data[2]; 24 of 33 endpoints miss, by 5.103 ns in all
  fail output_setup/func/fast_1p32V_m40C: -0.20952 ns (at least 0), u_core.u_tx_out.u_port_b.data[10]$_DFF_NN0_/Q to afe_b_data[10]; 24 of 33 endpoints miss, by 4.892 ns in all

Worst passing paths of the slack group at slow, mode ``func``::

  setup/func/slow_1p08V_125C: 0.31464 ns, u_core.u_ifft.gen_stage[11].u_stage.position[9]$_DFFE_PN0P_/Q to u_core.u_ifft.u_delay_line_1024.sram_wdata[38]$_DFFE_PP_/D
  hold/func/slow_1p08V_125C: 0.12917 ns, u_core.u_ifft.u_delay_line_64.sram_wdata[54]$_DFFE_PP_/Q to u_core.u_ifft.u_delay_64.u_macro/A_DIN[54]
  hold/func/fast_1p32V_m40C: 0.057292 ns, u_core.u_spi_regs.mem_wmask[63]$_DFFE_PP_/Q to u_core.u_tx_out.ram_wmask[62]$_DFFE_PN0P_/SCD

The control draw of mutants again left ``rtl/unpacker.sv:248`` alive
(``carrier_ready`` after a high half, 19 of 20).

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              open    AFE output setup -0.230 ns (slow), -0.224
                            (typical), -0.210 (fast) at 45/55%; other
                            setup +0.315 ns or better; hold +0.057 ns;
                            electrical 19 of 19
physical            open    parasitics 3 of 3; DRC clean (main and
                            density rules; 1,017 markers inside the kit's
                            pad cells not counted), LVS 30 of 30, antenna
                            1 of 1, grid 11 of 11, macros 31 of 31;
                            routing open on its tool row
power               pass    51.11 mW; IR drop 0.098% (1.17 mV)
function            pass    bench 9 of 9, gatesim 8 of 8, rtl 7 of 7,
                            equiv 6 of 6; coverage 100% lines and
                            branches; mutants 30 of 30 and 19 of 20
goals               pass    7 of 7: 100 MS/s at both guard limits, latency
                            4,147 (G = 32) and 4,146 (G = 1,024) cycles
own checks          pass    10 of 10: clock insertion 1.26 to 2.91 ns and
                            skew 0.556 ns at slow (``core_clk`` and
                            ``scan_clk``), forwarded clocks 0.342 ns slow
                            and 0.208 ns fast, utilization 52.01%, hold
                            buffers 2.79%, pad current 10.6 mA, scan shift
                            through 2,113, 2,113, 2,113 and 2,114 bits,
                            signal layers, TopMetal2 spacing, clock slew,
                            reset X check
==================  ======  ===============================================

Synthesis in the sign-off gave 61,452 cells and the size check 57,433
logic cells (8,453 registers). The figures of ``--record`` equal those of
signoff_13, so ``runs/signoff.csv`` did not change. The hand-off views,
clock report and pad list of this run are record handoff_07.
