route_18: the 52% outline routed
=================================

Input: the placement of run place_06 and the clock, repair and ECO scripts
of commit ``b0e22c7``, in the working tree of commit ``4efec8a``.

Global routing ended with 1,703 gcell edges over the adjusted capacity,
all with free tracks, and detailed routing ended with no violation. The ECO stage
inserted 163 hold buffers. Sign-off's slack group, run alone on this
layout, passed 35 of 36 items::

  fail output_setup/func/slow_1p08V_125C: -0.07204 ns (at least 0),
    u_core.u_tx_out.u_port_b.data[0]$_DFF_PN0_/Q to afe_b_data[0]; 6 of 33 endpoints miss

Hold was +0.052 ns. Port b's falling-edge flip-flop reached its target
(2.05 against 2.03 ns), and the schedule delayed port b's data registers
by about 0.29 ns, to a mean lead of 0.065 ns on its estimate, which was
more than the board's setup window at slow allowed (the old outline kept
+0.135 ns in run signoff_05). Port a's falling-edge flip-flop missed its
target by 0.46 ns, so its falling data lead their clock at fast by up to
0.70 ns. The own check on sign-off's extraction (worst
match in ns):

====  ====  =============  =============
port  data  route_18 slow  route_18 fast
====  ====  =============  =============
a     rise  0.228          0.305
a     fall  0.499          0.702
b     rise  0.101          0.167
b     fall  0.279          0.543
====  ====  =============  =============

The reconvergence credit of port b's setup path was 0.043 ns, since its
data and clock paths share only the ``core_clk`` pad and the first two
tree buffers. Port a's share the pad and five buffers, 1.01 ns into the
tree, for 0.097 ns. Runs route_19 to route_25 work on the forwarded clocks
from this layout.
