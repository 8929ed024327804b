route_12: the whole flow from its own make target
=================================================

Runs route_05 to route_11 and the ECO reused the placement of run
route_04, made before the scan stitching kept each synchronizer's two
stages together. The sign-off run of that layout (signoff_01) failed the
crossing check on exactly that. This run rebuilt everything from the
netlist with the committed scripts, by ``make layout``: placement, tree,
schedule, repair, routing, the ECO stage, the GDS, the seal ring and the
fill.

Results
-------

==================================  ===============  ====================
figure                              eco_01           route_12
==================================  ===============  ====================
lockup latches, scan wire           5, 175.3 mm      5, 177.2 mm
falling-edge flops, A and B         2.398, 2.166 ns  2.281, 2.152 ns
gcell edges over adjusted capacity  1,704            1,862
router violations, flow and ECO     0, 0             0, 0
final setup slack before the ECO    -0.13 ns         -0.12 ns (TNS -0.74)
setup and hold after the ECO        met, +0.08 ns    met, +0.07 ns
cell area                           1,156,999 um2    1,162,341 um2
utilization                         50.01%           50.11%
hold cells                          3.02%            3.12%
==================================  ===============  ====================

The ECO swapped port A's two data delay buffers (port A 0.124 ns short)
and touched 183 nets. The project's own checks, with the flow's nominal
extraction:

=================  =====================================================  ======
check              figure                                                 result
=================  =====================================================  ======
clock report       core_clk skew 0.866 ns slow, 0.621 typical, 0.471      FAIL
                   fast
forwarded clocks   slow worst 0.492 ns (port B, falling data); fast       FAIL
                   worst 0.661 ns (port A, falling data)
hold buffers       2,795 cells, 3.12%                                     pass
utilization        50.11%                                                 pass
=================  =====================================================  ======

Not checked here
----------------

Sign-off did not run on this layout, and its GDS was not checked by any
deck. It stands in ``build/flow/route_12/layout`` while the sign-off run of
signoff_01 reads ``build/layout``.
