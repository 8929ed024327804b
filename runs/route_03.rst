route_03: the first GDS, and a partial sign-off
===============================================

Cause and change
----------------

This run took the clock schedule with its two mistakes of run route_02
mended (buffers at the clock pins, pads measured from their launching
edges) from the tree to the final database and the merged GDS. The AFE
data registers were held to 3.3 ns of latency, which keeps 0.2 ns of the
insertion delay limit; they could only be delayed by 0.6 to 0.7 ns of the
1.7 to 2.5 ns that the script then took as their lag.

Results
-------

Detailed routing ended with no violation. The flow's final report, on
extracted wires with both corners loaded, read a worst setup slack of
-0.05 ns (TNS -0.17 ns), a recovery check into the falling-edge flop of
port B's forwarded clock. Sign-off then ran on this layout with the
layout and timing groups only (placement, macros, grid, routing, antenna,
parasitics, slack, clocks, electrical)::

  FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer15255/A 2.557 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_spi_regs.irq_enable[3]$_DFFE_PP0P_/Q 304.4 fF (at most 300)
  FAIL  slack        35 of 36 items passed
          fail output_setup/scan_shift/slow_1p08V_125C: -0.18658 ns (at least 0), u_core.u_tx_out.u_port_b.fall_phase$_DFF_NP0_/Q to afe_b_clk
  FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 182.71 ps (at most 150), u_core.u_tx_out.u_port_a.rise_phase$_DFF_PP0_/CLK; 20 of 8458 pins over
  FAIL  routing      5 of 6 items passed
          fail top_layer: 65 nets above Metal5: afe_a_clk on TopMetal2 at 2498.000 2763.000 um, ...

Placement, parasitics, grid, antenna and macros passed. Every functional
setup and hold check passed at both corners (worst hold +0.042 ns); the one
miss is the tester's strobe on ``afe_b_clk`` in the shift mode.

==============================  ===============
figure                          route_03
==============================  ===============
router violations               0
worst setup slack, sign-off     -0.187 ns (scan_shift)
worst hold slack, sign-off      +0.042 ns
cell area                       1,148,600 um2
signal wire                     4.71 m
==============================  ===============

The clock-pin slew comes from the delay buffers of the AFE registers,
sg13g2_buf_2, each driving up to seven flops: the schedule now uses
sg13g2_buf_4. The 65 nets above Metal5 are the signal pads' own ports, the
bond pads on TopMetal2, which no layout with this pad ring can avoid.

The database of this run is lost. The team's netlist and the flow's
constraints changed while the GDS was being sealed, and the build rule
that copies the netlist into the flow cleared the run's results and
started it again; that rebuild was stopped. The figures above come from
the logs and the sign-off report. The next run starts from the new
netlist in a folder of its own.

Not checked here
----------------

The seal ring of this run's GDS was turned by 90 degrees (the kit's script
takes its width along y), and no deck ran on it.
