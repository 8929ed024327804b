route_33: ECO skew floor at 0.47 ns
===================================

Input: the layout of run route_32 before its ECO stage, and the ECO stage
of commit ``04ea864``, which brings every early clock pin to within
0.47 ns of the latest register (0.5 ns before). The netlist's MD5 sum
begins ``c0455d9d2163``.

Results
-------

Sign-off's slack group (``signoff run --only slack``) and the own checks on
its extraction. The forwarded-clock table is the check's, before (the
layout of run signoff_07, rebuilt from commit ``91bf345`` with the same
netlist) and after. A skew is the data pad against its clock pad at the
pins, negative where the data lead; the limit is 0.5 ns either way.

==================  ================  ================
port, data edge     signoff_07        route_33
==================  ================  ================
a, rise, slow       -0.440 to -0.333  -0.216 to -0.152
a, fall, slow       -0.296 to -0.247  -0.074 to -0.018
b, rise, slow       -0.293 to -0.182  -0.238 to -0.171
b, fall, slow       -0.134 to -0.080  -0.091 to -0.043
a, rise, fast       -0.398 to -0.334  +0.131 to +0.147
a, fall, fast       -0.622 to -0.557  -0.089 to -0.069
b, rise, fast       -0.314 to -0.251  +0.120 to +0.137
b, fall, fast       -0.533 to -0.469  -0.100 to -0.078
worst, slow         0.440 (pass)      0.238 (pass)
worst, fast         0.622 (FAIL)      0.147 (pass)
==================  ================  ================

=========================  ==========  ========
figure                     signoff_07  route_33
=========================  ==========  ========
setup, slow                +0.102 ns   +0.080
hold, fast                 +0.046 ns   +0.045
core_clk skew, slow        0.567 ns    0.580
core_clk skew, typical     0.480 ns    0.462
core_clk skew, fast        0.425 ns    0.407
hold buffers               3.05%       3.36%
credit, port a             0.168 ns    0.182
credit, port b             0.120 ns    0.152
=========================  ==========  ========

The credit is the clock reconvergence pessimism of each port's worst setup
path at slow. Port b's root now takes five inverter pairs, which are
common to its data and its clock. Setup binds on ``afe_a_data[4]``, whose
falling data lag at slow leaves 0.080 ns.

Carried to fast by the specification's equations, the slow figures give
+0.04 to +0.07 ns for port a's rising data and -0.22 to -0.19 ns for its
falling data. The check reads 0.08 to 0.12 ns later, so at fast the
equations err to the safe side in this scheme.

On the ECO stage's own extraction (one SPEF, read at both corners) the
check also passes: worst bits 0.138 ns at slow and 0.232 ns at fast.
