Equivalence of the placed netlist with the RTL
==============================================

The first proof of the netlist from global placement against the RTL found
a difference after 19 s, at an address pin of the carrier table. The
synthesized netlist of the same RTL had just been proved equal. The
checker's own lines are kept with the tool scripts.

Cause and fix
-------------

The placed netlist holds scan flip-flops, and the proof holds ``scan_en`` at
0 on its port. The equivalence checker takes any cell that its library marks
as a pad for a black box, and a black box passes no constant, so behind the
``scan_en`` pad the enable was free and every scan flip-flop could take its
scan input. In the synthesized netlist the enable reaches only the clock
gates, which the RTL has too, so that proof was not touched.

The proof now reads a copy of the pad library without the pad mark, made in
its build folder at each run, so that the pads count as the buffers that
their Liberty functions describe. The RTL reference keeps every pad, and the
copy of the netlist drives its scan output pads with 0, as the RTL does
before the chains are stitched.

=========================  ==============  ==================================
netlist                    before          after
=========================  ==============  ==================================
synthesized                equal           equal, 31 s with synthesis
placed (global placement)  different       equal, 80 s with the reference
=========================  ==============  ==================================

Earlier proofs of the synthesized netlist gave no answer: one ended after
10 minutes without finding how the registers relate, and one was stopped
after 55 minutes. Their reference had been written from RTL in which three
nets were still undriven (``u_unpacker.rst_dp_n`` among them), so no pairing
of the registers could hold. Once the RTL was whole, the same proof passed
in under a minute.

Both proofs hold ``scan_en`` at 0 and leave ``scan_mode`` free. They say
nothing of the scan paths, and nothing of glitches on clocks and resets or
of the crossings, which are left to the constraints, the crossing check and
the testbench.
