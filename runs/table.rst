Layout runs
===========

Each row is one run of the layout flow. Setup is timed in the functional
mode at slow_1p08V_125C with 5% on-chip variation and ideal clocks, on
placement parasitics. WNS and TNS cover every path group. Until the clock
tree gives the forwarded clocks their latency, the AFE output groups hold
the worst paths. The core column is the worst slack of ``core_clk`` after the
electrical repair that the flow runs next. Overflow counts the gcell edges
over capacity in a global route of the placed design. Hold and DRC are not
measured before the clock tree and detailed routing. Cell area excludes the
macros, whose 1.6644 mm2 add to it for the 50% utilization at placement
(51% for place_06).

=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================
run        stage       WNS (ns)  core ns   TNS (ns)  hold  overflow  DRC   cells um2  change
=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================
place_01   global      -5.441    +0.979    -105.69   n/a   738       n/a   1,143,023  first floorplan
place_02   global      -4.386    +1.106    -100.88   n/a   573       n/a   1,144,123  pad-side registers fixed
place_03   global      -4.379    +1.101    -101.34   n/a   857       n/a   1,145,982  80 um column gap, rejected
place_04   global      -4.376    +0.902    -100.88   n/a   558       n/a   1,146,106  density 0.50, rejected
place_05   global      -4.386    +1.137    -100.87   n/a   397       n/a   1,144,123  10 um straps, narrow stacks
place_06   global      -4.387    +0.963    -104.87   n/a   1,514     n/a   1,131,360  52% outline
=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================

Runs past placement
-------------------

From the clock tree on, each row is one run through detailed routing.
Setup is the worst slack of the flow's final report, on extracted wires
with both corners and both modes loaded, and TNS its total. Hold is the
worst hold slack after the tree's repair, on placement parasitics.
Overflow counts the gcell edges over the adjusted capacity of the global
route, all of which had free tracks. DRC counts the router's violations
after detailed routing. Runs route_04 and later carry the netlist of
61,402 cells and start from the placement of run route_04. The hold of
run eco_01 is the worst on its extracted wires.

=========  ==========  ========  ========  =====  ========  ====  =========  =====================================
run        stage       WNS (ns)  TNS (ns)  hold   overflow  DRC   cells um2  change
=========  ==========  ========  ========  =====  ========  ====  =========  =====================================
cts_01     tree        n/a       n/a       n/a    n/a       n/a   n/a        stock tree, 50 levels, rejected
route_01   routed      n/a       n/a       +0.10  1,254     709   1,135,546  first route; grid faults
route_02   routed      n/a       n/a       +0.10  1,257     0     1,150,108  rows and feeds mended
route_03   GDS         -0.05     -0.17     n/a    n/a       0     1,148,600  schedule mended; database lost
route_04   final       -0.04     -0.07     +0.06  1,349     0     1,148,878  new netlist
route_05   final       -0.04     -0.04     +0.10  1,432     0     1,154,332  AFE lag read wrongly, no change
route_06   final       -0.05     -0.14     +0.10  1,829     0     1,156,446  AFE data delayed by output checks
route_07   final       -0.04     -0.07     +0.10  1,728     0     1,147,144  falling-edge flops off the trunk
route_08   final       -0.04     -0.08     +0.09  1,798     0     1,159,282  branch from the nearest tap
route_09   final       -0.13     -1.01     +0.09  1,704     0     1,156,638  clock output stage sized up
route_10   global      n/a       n/a       n/a    n/a       n/a   n/a        AFE data 0.15 ns later, stopped
route_11   final       -0.13     -1.01     +0.09  1,704     0     1,156,638  final scripts, same as route_09
eco_01     GDS         0.00      0.00      +0.08  n/a       0     1,156,999  AFE delay buffers, last repairs
route_12   GDS         0.00      0.00      +0.10  1,862     0     1,162,341  whole flow by make, new scan stitch
route_13   final       0.00      0.00      +0.08  n/a       0     n/a        tree without buf_4, ECO clock trim
route_14   final       0.00      0.00      +0.04  1,897     0     n/a        scan clock branches, ECO margins
route_15   GDS         0.00      0.00      +0.05  1,897     0     n/a        route_14 with hold margin 0.05 ns
route_16   GDS         0.00      0.00      +0.04  1,897     0     1,166,246  decap cells, Activ and GatPoly fill
route_17   GDS         0.00      0.00      +0.09  1,897     0     1,164,128  LEF cut resistance, metal fill
route_18   final       -0.07     -0.40     +0.05  1,703     0     n/a        52% outline
route_19   final       +0.16     0.00      +0.06  n/a       0     n/a        a clock root for each AFE port
route_20   final       +0.23     0.00      +0.04  n/a       0     n/a        matched data output stages
route_21   final       -0.20     -0.83     +0.06  n/a       0     n/a        ECO data stages, rejected
route_22   final       +0.09     0.00      +0.05  n/a       0     n/a        NOR output stages, kept
route_23   final       -0.01     -0.01     +0.06  n/a       0     n/a        ECO weak stage inverters, rejected
route_24   final       -0.18     -0.18     +0.06  n/a       0     n/a        ECO delay cells by bit, rejected
route_25   final       +0.07     0.00      +0.04  1,229     0     n/a        16 mA clock pads, rejected
route_26   final       -0.01     -0.01     +0.03  n/a       0     n/a        ECO clock skew step, trial
route_27   final       +0.04     0.00      +0.00  n/a       0     n/a        ECO skew step at the tap, rejected
route_28   final       +0.04     0.00      +0.01  n/a       0     n/a        ECO skew step, port buffers
route_29   final       +0.10     0.00      +0.05  n/a       0     n/a        ECO skew step, inverter pairs
route_30   final       +0.31     0.00      -0.04  n/a       0     n/a        data on falling edge, port b off
route_31   final       +0.26     0.00      -0.04  n/a       0     n/a        both ports balanced, scan hold miss
route_32   final       +0.08     0.00      +0.02  n/a       0     n/a        scan hold cells, skew 0.601 ns
route_33   final       +0.08     0.00      +0.04  n/a       0     n/a        ECO skew floor 0.47 ns, SRAM slew
route_34   final       -2.41     -2.41     -0.06  n/a       0     n/a        slew repair after hold, rejected
route_35   final       +0.08     0.00      +0.04  n/a       0     n/a        SRAM inputs buffered, kept
route_36   final       -0.34     -7.75     +0.08  n/a       0     n/a        release 1.4 from its RTL, 45/55% duty
route_37   final       -0.23     -5.14     +0.06  n/a       0     n/a        release 1.5 from its RTL, same scripts
route_38   final       -0.23     -5.14     +0.06  n/a       0     n/a        release 1.6, feed cuts off VDD pins
change_01  ECO         n/a       n/a       n/a    n/a       n/a   n/a        release 1.3 cone; three stops, fixed
change_02  ECO         +0.08     0.00      +0.04  n/a       0     n/a        release 1.3 cone, 17 cells in, 12 out
change_03  ECO         +0.08     0.00      +0.04  n/a       0     n/a        feeds in pieces of 30 um, 1.0 um fill
=========  ==========  ========  ========  =====  ========  ====  =========  =====================================

From run route_13 on, setup and hold are those of the ECO stage's own
extraction, after its repair, and route_13 is a series of ECO runs on one
placement, judged by the spread of core_clk's clock pins (its record).
From run route_18 on, they are those of sign-off's slack group run alone
on the layout, on its own extraction, and DRC is the router's count after
the ECO stage. Runs route_19 to route_25 change only the forwarded clocks,
and runs route_26 to route_29 only the ECO stage's clock schedule on the
layout of run route_22. Runs route_30 to route_35 carry the netlist of
61,461 cells, with the AFE data on the falling edge, and start again from
synthesis. Their global routes were not recorded but for
route_25, whose new netlist was placed again.

Runs change_01 to change_03 are the release 1.3 ECO stage on the final
database of run route_35, whose cells stay in place; their setup and hold
are those of sign-off's slack group, as from route_18 on.

Sign-off runs
-------------

Each row is one run of the sign-off command on a whole layout; own checks
are those of ``make checks`` on the same layout.

============  =========  ============  ===============================================
run           layout     verdict       failing checks
============  =========  ============  ===============================================
signoff_01    route_11   not finished  routing, slack, clocks, structure, crossings;
                                       drc and lvs did not end
signoff_02    route_12   FAIL          lvs (pending row only), clocks, electrical;
                                       open: routing, drc, slack, record
(none)        route_15   cut off       the machine stopped during drc and lvs
signoff_03    route_16   FAIL          slack (scan_shift hold at fast); open: routing,
                                       drc (metal density); own: clock_report,
                                       forwarded_clocks
signoff_04    route_17   FAIL          drc (pending row only, DRC clean); open: routing
                                       (tool row); own: forwarded_clocks
signoff_05    route_17   OPEN          open: routing (tool row); own: forwarded_clocks;
                                       bench of commit f8e851b, 28 of 30 mutants
signoff_06    route_22   OPEN          open: routing (tool row); own: clock_report,
                                       forwarded_clocks; 52% outline, 30 of 30
                                       mutants
signoff_07    route_29   OPEN          open: routing (tool row); own:
                                       forwarded_clocks; skew within 0.6 ns
signoff_08    route_33   FAIL          electrical (codebook input slew); routing
                                       (tool row); stopped before drc, lvs, ir,
                                       mutants and the own checks
signoff_09    route_35   OPEN          open: routing (tool row); every own check
                                       passes, forwarded clocks 0.239 ns at slow
signoff_10    change_02  OPEN          release 1.3 ECO; open: routing (tool row);
                                       every own check passes, 5 ECO goals met
drc_extra_01  change_02  not ended     drc with the extra rules: fill width
                                       (M2Fil.a1 to M5Fil.a1), slits (Slt.c); the
                                       front-end deck did not end
signoff_11    change_03  OPEN          release 1.3 ECO; open: routing (tool row);
                                       own pad_currents stopped on a script fault,
                                       10 of 10 after its fix
drc_extra_02  change_03  not ended     drc with the extra rules: metal, fill and
                                       slit rules 0; front end and LU.d did not
                                       end
signoff_12    route_36   OPEN          release 1.4 from its RTL; open: routing (tool
                                       row), AFE output setup at a 45/55% duty
                                       cycle (-0.229 ns); own checks 10 of 10
drc_extra_03  route_36   not ended     drc with the extra rules: LU decks, metal,
                                       fill, slit and density 0; front end and
                                       main back-end part did not end
signoff_13    route_37   FAIL          release 1.5; parasitics (a load pin of net
                                       _009485_ open in the extraction); open:
                                       routing (tool row), AFE output setup
drc_extra_04  route_37   PASS          drc with the extra rules: every deck ended,
                                       0 markers outside the kit's pad cells
signoff_14    route_37   OPEN          release 1.5 with the final DEF's wire order
                                       (run def_order_01); open: routing (tool
                                       row), AFE output setup (-0.230 ns); own
                                       checks 10 of 10
drc_extra_05  route_38   stopped       drc with the extra rules, beside signoff_15's
                                       first attempt, which ran out of memory
signoff_15    route_38   OPEN          release 1.6; open: routing (tool row), AFE
                                       output setup (-0.230 ns); own checks 11
                                       of 11, pad_rules among them
drc_extra_06  route_38   PASS          drc with the extra rules: every deck ended,
                                       0 markers outside the kit's pad cells
============  =========  ============  ===============================================

