Cell count by IFFT radix
========================

The requirements plan a radix of 2^3 and accept 2^2 to 2^5, and ask for the
radix whose synthesis comes nearest 31,000 cells. We synthesized the RTL of
commit 039749f once for each value of ``FFT_RADIX_LOG2``, overriding the
parameter in synthesis only, with the flow's constraints at the slow corner::

  make synth SYNTH_OUT=build/synth/radix2 SYNTH_PARAMETERS=FFT_RADIX_LOG2=2
  make synth SYNTH_OUT=build/synth/radix3 SYNTH_PARAMETERS=FFT_RADIX_LOG2=3
  make synth SYNTH_OUT=build/synth/radix4 SYNTH_PARAMETERS=FFT_RADIX_LOG2=4
  make synth SYNTH_OUT=build/synth/radix5 SYNTH_PARAMETERS=FFT_RADIX_LOG2=5

The counts below are read from the cell table at the end of each
``synth.log``. "All" counts every instance of the netlist, including the 79
pads and 12 SRAMs. "Logic" leaves out pads, SRAMs, buffers, inverters and tie
cells, which is how sign-off counts its size figure. Cell area leaves out
pads and SRAMs.

=====  ===================  ======  =========  ======  ================
k      general multipliers  all     registers  logic   cell area (mm2)
=====  ===================  ======  =========  ======  ================
2      5                    66,387  8,465      57,250  0.969
3      3                    61,389  8,453      52,915  0.919
4      2                    68,595  8,825      59,309  1.006
5      2                    71,971  8,949      62,149  1.044
=====  ===================  ======  =========  ======  ================

Radix 2^3 comes nearest 31,000 and stays the setting. No radix comes near
the figure, though: at 61,389 cells the design is about twice the size that
the requirements give. A larger radix removes general twiddle multipliers,
but its stages need more of the small rotations in logic and wider delay
registers, and from 2^4 on these cost more than the multipliers save.

Every build misses the clock only at the AFE outputs, by 4.8 ns in
synthesis's own estimate, because synthesis does not follow the forwarded
clocks' latency through their flip-flops and pads. The timer of the layout
flow traces it. Nothing else was checked in these runs.
