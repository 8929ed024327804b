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
macros, whose 1.6644 mm2 add to it for the 50% utilization at placement.

=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================
run        stage       WNS (ns)  core ns   TNS (ns)  hold  overflow  DRC   cells um2  change
=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================
place_01   global      -5.441    +0.979    -105.69   n/a   738       n/a   1,143,023  first floorplan
place_02   global      -4.386    +1.106    -100.88   n/a   573       n/a   1,144,123  pad-side registers fixed
place_03   global      -4.379    +1.101    -101.34   n/a   857       n/a   1,145,982  80 um column gap, rejected
place_04   global      -4.376    +0.902    -100.88   n/a   558       n/a   1,146,106  density 0.50, rejected
place_05   global      -4.386    +1.137    -100.87   n/a   397       n/a   1,144,123  10 um straps, narrow stacks
=========  ==========  ========  ========  ========  ====  ========  ====  =========  ===========================
