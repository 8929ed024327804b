route_04: the new netlist through the same flow
===============================================

The RTL gained the scan bypass of the reset through a mux cell and took
the SPI item kind under its toggle, and the flow's constraints changed
with it. This run took the new netlist (61,402 cells, 8,453 registers)
through the whole flow with the scripts of run route_03, in a folder of
its own, and is the base of every later run: runs route_05 to route_10
start from its placement and redo only the clock tree and what follows.

==================================  =======================
figure                              route_04
==================================  =======================
core clock registers, mean          2.508 ns
worst hold slack after the tree     +0.06 ns
hold buffers, tree and global       2,232
gcell edges over adjusted capacity  1,349
router violations                   0
final worst setup slack             -0.04 ns (TNS -0.07 ns)
cell area                           1,148,878 um2
flow's static drop estimate         22.0 mV on VDD and VSS
==================================  =======================

The setup miss is the recovery of the reset into the falling-edge flop of
a forwarded clock. The flow's drop estimate uses the tool's default
activity, and only compares grids.
