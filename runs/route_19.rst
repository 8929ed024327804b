route_19: a clock root for each AFE port
========================================

Input: run route_18 with the clock schedule of commit ``b1fc2fb`` (first
part).

Cause and change
----------------

The board's setup window charges 5% of on-chip variation on the whole data
path and the whole clock path, about 0.7 ns at slow, and gives back only
the credit for the tree that both share. In run route_18 that was 0.043 ns
on port b and 0.097 ns on port a.
Each port's 12 data registers and its rise-phase flip-flop now hang on two
leaf buffers of a root buffer of their own, beside the registers, fed by a
branch from the tap that reaches them first, and the falling-edge
flip-flop's inverter hangs on the same root. The tree buffers left without
a load are removed. The data registers are delayed toward their clock no
further than an estimate of the setup window at slow allows.

The first ECO of this layout stopped in detailed routing::

  [ERROR DRT-0073] No access point for u_core.u_spi_regs.mem_wdata\[41\]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1).
    7 pins have none (...). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The ECO's clock edge buffer had taken seven clock pins off a leaf net whose
wires it left in place, and those wires covered the pins. The ECO stage now
routes such a leaf net again.

Results
-------

Setup +0.156 ns and hold +0.057 ns (sign-off's slack group). The credit
rose to 0.093 ns on port b (root 1.03 ns into the tree) and to 0.149 ns
on port a (root 1.62 ns). Port a's root came late, its falling-edge flip-flop
reached only 2.53 ns against 2.03, and its data could not follow past the
skew budget's late bound, so its match got worse:

====  ====  =============  =============  =============  =============
port  data  route_18 slow  route_18 fast  route_19 slow  route_19 fast
====  ====  =============  =============  =============  =============
a     rise  0.228          0.305          0.453          0.400
a     fall  0.499          0.702          0.646          0.776
b     rise  0.101          0.167          0.204          0.262
b     fall  0.279          0.543          0.398          0.637
====  ====  =============  =============  =============  =============

The estimate of the setup window read 0.13 and 0.06 ns where sign-off read
0.41 and 0.16 ns, because with two corners loaded the generated clocks'
latency is not the slow corner's alone.
