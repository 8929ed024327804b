route_11: the layout that goes to sign-off
==========================================

Cause and change
----------------

Run route_10 delayed the AFE data registers by 0.15 ns more than their
mean lead, to centre the falling data pads at the fast corner as well. At
global routing the repair then read the board's setup check on port B's
data pads failing by 0.27 ns, and the run was stopped::

  final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.265 |       -3.9 |     24 | afe_b_data[1]

The setup check compares late data with an early clock, and on-chip
variation charges the whole 8 to 9 ns of both paths, the input pad, the
tree, the flip-flops and the output pads, not only the 4.4 ns of the output
pads that the specification's budget of 0.26 ns counts. The data pads
must lead their clock by about 0.15 ns, late against late, at the slow
corner, while the falling data pads lead by 0.35 ns more at the fast
corner. This run takes the schedule back to the mean lead, and
bounds the early pins at 0.5 ns ahead of the latest register, so that they
are never earlier than the skew limit allows. It is run route_09 again with
the final scripts, and came out the same to the picosecond.

Results
-------

===========================================  ================
figure                                       route_11
===========================================  ================
core clock registers, mean (placement)       2.508 ns
falling-edge flops, ports A and B            2.398, 2.166 ns
worst hold slack after the tree              +0.09 ns
hold buffers, tree and global routing        1,668 and 980
gcell edges over adjusted capacity           1,704
tightest gcell                               136%
wire length, global route                    6.06 m
router violations                            0
final setup slack, flow constraints          -0.13 ns (TNS -1.01 ns)
cell area                                    1,156,638 um2
===========================================  ================

The 12 failing endpoints of the final report are the AFE data pads of
both ports against the board's setup window (worst ``afe_a_data[0]``,
-0.13 ns). Run eco_01 takes them on.

The project's clock report on the extracted layout, at the slow corner:

========  ===================  =====  =====  =====  =====  ======
domain    flops and SRAM pins  min    max    mean   skew   result
========  ===================  =====  =====  =====  =====  ======
core_clk  8020                 1.992  2.861  2.436  0.869  FAIL
mac_clk   339                  1.228  1.393  1.344  0.165  pass
spi_sclk  107                  1.307  1.334  1.314  0.027  pass
========  ===================  =====  =====  =====  =====  ======

Insertion delay is within 3.5 ns everywhere. The skew of ``core_clk``
runs from carrier buffer 1 (1.992 ns) to registers behind the IFFT's clock
gate (2.861 ns). That gated branch is 0.3 ns late on extracted wires,
while the placement estimates that the schedule runs on saw it at most
0.1 ns late. A first try to move such gates up the tree from those
estimates (run route_10's first start) picked the MAC interface's gates
instead, whose registers the scan clock reaches through the clock mux,
and was taken out.

.. image:: route_11.png
   :width: 45%

Not checked here
----------------

Hold was judged by the flow only, with both corners loaded in one session.
