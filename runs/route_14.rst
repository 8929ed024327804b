route_14: scan clock branches and sign-off margins
==================================================

Input: the scripts of run route_13 (commits ``569ee0d`` and ``d02f95b``),
and the whole sign-off run signoff_02 on the earlier layout of run
route_12, which failed:

* ``clocks``: ``port_skew/scan_shift/slow_1p08V_125C/scan_clk`` 1.525 ns
  against 1.2 ns; 35 SPI registers (``u_core.u_spi_regs.u_shift``) reached
  3.7 to 4.2 ns in the shift mode against a mean of 2.44 ns.
* ``electrical``: slew at slow on five data pins, worst 2.642 ns against
  2.507 ns (``rebuffer19810/A``).
* ``clocks``: clock-pin slew at typical 192 ps against 150 ps (see run
  route_13).
* ``slack``: output setup at slow -0.041 ns at ``afe_b_data[11]``, 12 of 33
  AFE data pads.

Diagnosis and changes
---------------------

* In scan modes the MAC and SPI trees take ``core_clk`` through their clock
  muxes, whose scan inputs the tree builder had put on leaves of the core
  tree at about 2.3 ns. The clock schedule now gives each scan input a
  branch of its own from the tap that reaches it first, and delay buffers
  up to the core registers' mean: on placement estimates the MAC registers
  moved from 3.58 to 2.38 ns and the SPI registers from 3.18 to 2.45 ns,
  against 2.47 ns (commit ``a81833e``).
* Sign-off notes that its slow extraction is the nominal one with 1.12
  times the capacitance. The ECO stage repairs slew and capacitance with
  15% to spare, and moves clock pins whose edge is slower than 0.125 ns at
  slow (commit ``9040d3e``).
* The AFE data swap of the ECO stage acts below 0.02 ns of slack on the
  flow's extraction.

Results
-------

``signoff run --only parasitics,slack,clocks,electrical`` on the ECO's
output (``-D layout=`` the flow's ``eco/6_final``):

===========  ======  ===============================================
check        result  figure
===========  ======  ===============================================
parasitics   pass    three corners
slack        pass    setup +0.135 ns (AFE output setup met), hold
                     +0.002 ns in ``scan_shift`` at fast
electrical   pass    19 of 19
clocks       pass    port skew and clock-pin slew in both modes
===========  ======  ===============================================

Each failed only on the pending rows that no longer had a miss under
them. On the flow's extraction the core_clk pins spread from 2.033 to
2.469 ns (0.436 ns).

The hold slack of 0.002 ns was a scan shift from
``u_core.u_ifft.u_delay_line_64.sram_wdata[56]`` to ``[55]``: the first
had moved to a sibling buffer and come 0.22 ns earlier, and the ECO's hold
margin of 0.02 ns on the flow's extraction left only 0.002 ns on sign-off's
minimum-RC extraction. The ECO's hold margin is now 0.05 ns (commit
``9040d3e``), which run route_15 carries.
