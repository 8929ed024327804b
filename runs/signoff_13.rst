signoff_13: whole sign-off of release 1.5
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``109ac3d``, signoff 1.6d, started at 08:54 and ended at 11:14 (2 h
20 min, beside a run of the kit's extra DRC rules and a local CI run). The
clone built the layout of run route_37 (netlist MD5 ``6429998bf286``) and
its GDS. The sign-off command's report was written at 11:04, and the own
checks ended at 11:14.

Verdict
-------

``SIGNOFF FAIL cutworm_tx (not signed off): 25 passed; failed: parasitics;
open: routing, slack``. Release 1.5 is therefore not signed off.

``parasitics`` fails at all three corners on one net::

  fail slow_1p08V_125C: 1 of 73826 loaded nets have no or partial parasitics (unrouted or open?): _009485_

In the slow SPEF the load pin ``A`` of an ``sg13g2_and2_1`` on that net
hangs on a node of its own, with no resistor to the rest of the net. The
net is routed (Metal2 and Metal3, six pins, one Metal2 stub of 45 nm
between a Via2 and a Via1 at the pin), ``lvs`` passes 30 of 30, and the
router's own extraction of the same layout joins all six pins. Routing
the net again in the repair stage gave exactly the same wires, so that
change was not kept. We did not find why the extraction of the DEF leaves
the pin open, and the item is not on the pending list: it stays a failure
of release 1.5 until the net's wiring or its reading is mended.

``routing`` is open on its ``tool:`` row (the bond pads on TopMetal2), and
``slack`` on the AFE output setup at a 45/55% duty cycle, both pending as
in run signoff_12::

  fail output_setup/func/slow_1p08V_125C: -0.22988 ns (at least 0), u_core.u_tx_out.u_port_a.data[2]$_DFF_NN0_/Q to afe_a_data[2]; 24 of 33 endpoints miss, by 5.139 ns in all

The control draw of mutants again left ``rtl/unpacker.sv:248`` alive
(``carrier_ready`` after a high half, 19 of 20).

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              open    AFE output setup -0.230 ns (slow), -0.224
                            (typical), -0.210 (fast) at 45/55%; other
                            setup +0.315 ns or better; hold +0.057 ns;
                            electrical 19 of 19
physical            fail    parasitics 0 of 3 (net ``_009485_``); DRC
                            clean (main and density rules), LVS 30 of
                            30, antenna; routing open on its tool row
power               pass    51.11 mW; IR drop 0.098% (1.17 mV)
function            pass    bench 9 of 9, gatesim 8 of 8, rtl 7 of 7,
                            equiv 6 of 6; coverage 100%; mutants 30 of 30
                            and 19 of 20
goals               pass    7 of 7: 100 MS/s at both guard limits, latency
                            4,147 (G = 32) and 4,146 (G = 1,024) cycles
own checks          pass    10 of 10: clock report in every part,
                            forwarded clocks, utilization 52.01%, hold
                            buffers 2.79%, pad current 10.6 mA, scan shift
                            through 2,113, 2,113, 2,113 and 2,114 bits,
                            signal layers, reset X check
==================  ======  ===============================================

Synthesis in the sign-off gave 61,452 cells and the size check 57,433.
``--record`` rewrote ``runs/signoff.csv``.

Not run: the hand-off views (``make handoff``) and the clock report and pad
list pages of this layout, which still show release 1.4 (run handoff_06).
The kit's extra DRC rules on this GDS were started and stopped unfinished.
