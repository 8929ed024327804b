route_27: early clock pins delayed in the ECO stage, port delay ahead of the tap
================================================================================

Input: the layout of run route_22 (that of run signoff_06), with the ECO
stage of run route_26 reworked as the step "Early clock pins" of
``flow/eco.tcl`` (working tree, not committed in this form).

Change
------

Against run route_26:

* Every core_clk clock pin outside the AFE ports is brought to within
  0.50 ns of the latest register (0.55 in route_26), since sign-off's
  extraction read the latest register 0.048 ns later than the ECO's.
  Registers take the buffers too, not only SRAM pins: two of tx_out's
  registers sat at 2.165 and 2.178 ns.
* Each AFE port's delay goes ahead of the first buffer of the port's root
  branch, above the point where data and forwarded clock part, instead of
  on its leaves.

The ECO read a median of 2.398 ns and a latest register at 2.790 ns, so
the target was 2.290 ns; each port took two ``sg13g2_buf_4``.

Results
-------

The whole core_clk tree came out 0.16 to 0.18 ns later than in run
route_26, the latest register at 2.986 ns. The path report shows where::

  route_26  6.299 clkbuf_2_0__f__000736_/X  6.553 clkbuf_leaf_0__000736_/X
  route_27  6.297 clkbuf_2_0__f__000736_/X  6.709 clkbuf_leaf_0__000736_/X

Port b's root branch starts on the net of ``clkbuf_2_0__f__000736_``, one
of the tree's top nets. Its new first buffer put a new pin on that net, so
the ECO took the net's wires off and routed it again, and the new route of
the 600 um trunk to ``clkbuf_leaf_0__000736_`` is 0.16 ns slower. Skew
0.713 ns at slow, 0.614 at typical, 0.567 at fast; sign-off's slack group
passed with setup +0.042 ns and hold +0.002 ns. Not kept: the port's
delay must go where only the branch's own net is routed again (run
route_28).
