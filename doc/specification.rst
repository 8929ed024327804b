Cutworm-TX specification
========================

Cutworm-TX is a two-port MIMO precoding transmitter for G.hn powerline
modems. It takes one 16-bit word stream from the MAC, cuts it into QAM
points for two spatial streams on 2,047 carriers, mixes the streams on every
carrier with a 2x2 unitary precoder, and sends one real 12-bit signal to each
of two AFE ports at 100 MS/s. A single complex 4,096-point IFFT carries port A
in its real part and port B in its imaginary part. The chip is one level,
``cutworm_tx``: a 100-lead pad ring around one flat core, ``cutworm_core``, on
one 100 MHz core clock with 12 SRAM macros. The process is IHP SG13G2.

This document fixes every number that the RTL, the reference model and the
testbench must agree on. Port-level behaviour, the register map and every
case where two requests meet are in the interface specification.

Data path
---------

Data moves west to east. Every unit runs on ``core_clk`` except the capture
side of ``mac_if`` (``mac_clk``) and the SPI shift logic (``spi_sclk``).

==============  ===============================================================
unit            function
==============  ===============================================================
``mac_if``      captures MAC words and the symbol strobe, 16-entry asynchronous
                FIFO, strobe toggle synchronizer, ``mac_buf_free``
``unpacker``    cuts the bit stream into points, QAM maps, writes the carrier
                buffer being filled
``feed``        symbol scheduler (grid, queue, drop), reads table and buffer
                rows, substitutes BPSK and zero points
``precoder``    codebook read and the four complex multiplies per point,
                mirror conjugation, points 0 and 2048 forced to zero
``rotator``     cyclic shift by G samples as a phase ramp
``ifft``        radix-2^k single-path delay feedback IFFT, 4,096 points
``tx_out``      guard replay, raised-cosine window, overlap-add, rounding to
                12 bits, AFE output registers and forwarded clocks
``spi_regs``    SPI slave, registers, memory access, interrupt
``clk_rst``     reset synchronizers, soft resets, scan clock muxes
==============  ===============================================================

Number formats
--------------

All values are two's complement integers. A value written "scale 2^n" means
the real number is the integer divided by 2^n. ``>>>`` is an arithmetic right
shift (floor), ``sat16`` clamps to [-32768, 32767] and ``sat12`` to
[-2048, 2047]. Rounding is always "add half, then floor", so it rounds half
towards plus infinity.

Carriers, points and rows
-------------------------

The IFFT has 4,096 bins at 24.414 kHz. Carrier ``c`` runs from 1 to 2,047.
Bin ``p`` (the IFFT point) maps to carriers as follows.

* ``p = 0`` and ``p = 2048`` carry zero.
* ``1 <= p <= 2047``: carrier ``c = p``, used as it is.
* ``2049 <= p <= 4095``: carrier ``c = 4096 - p``, used conjugated.

The IFFT input is in bit-reversed order: stream position ``i`` (0 to 4,095)
holds point ``p = bitrev12(i)``. Positions ``2j`` and ``2j + 1`` hold points
``p = bitrev11(j)`` and ``p + 2048``, which are carriers ``p`` and ``2048 - p``.

A row of the carrier table and of each carrier buffer holds the two carriers
``u`` and ``2048 - u`` for ``u = 1`` to ``1023`` (low half carrier ``u``, high
half carrier ``2048 - u``). Row address 0 holds carrier 1,024 in its low half
and nothing in its high half. For ``u`` from 1 to 1,023, with ``t`` the number
of trailing zero bits of ``u`` and ``m = u >> (t + 1)``, the row address is
``2^(9 - t) + m``. Example: ``u = 512`` is address 1, ``u = 256`` is address 2,
``u = 768`` is address 3, ``u = 1`` is address 512, ``u = 1023`` is
address 1023.

The feed serves position pair ``j`` from the row that holds carrier
``bitrev11(j)``. Pair ``j = 0`` (points 0 and 2048) reads nothing. Pair
``j = 1`` (points 1024 and 3072) reads the low half of row 0 for both points.

Table entry
~~~~~~~~~~~

16 bits per carrier.

======  =====================================================================
bits    field
======  =====================================================================
7:0     precoder index (codebook address)
11:8    stream 0 loading code
15:12   stream 1 loading code
======  =====================================================================

Loading code 0 is unloaded (pseudo-random BPSK), 1 to 12 is the number of bits,
15 is notched (zero). Codes 13 and 14 are reserved and behave as notched: they
take no bits and send zero.

Carrier buffer entry
~~~~~~~~~~~~~~~~~~~~

32 bits per carrier: bits 7:0 stream 0 I, 15:8 stream 0 Q, 23:16 stream 1 I,
31:24 stream 1 Q, each 8-bit signed. The unpacker writes only the bytes of
loaded streams (byte masks). Bytes of unloaded and notched streams keep
whatever they held, and the feed never uses them.

Bit order and QAM mapping
-------------------------

The MAC sends one symbol as a stream of 16-bit words. Bits are taken from
each word starting at bit 0. The unpacker walks the rows in address order 0
to 1,023, and within a row the low-half carrier before the high-half carrier
(row 0 has only its low half). For each carrier it takes stream 0, then
stream 1. A loaded stream with ``b`` bits takes the next ``b`` bits of the
stream as an unsigned number ``n``; the first bit taken is bit 0 of ``n``.
Unloaded, notched and reserved streams take no bits. The symbol's bit count
is the sum of ``b`` over all loaded streams of all carriers; the MAC sends
``ceil(bits / 16)`` words, and the unused high bits of the last word are
ignored.

For ``b`` bits, the I part takes ``bi = ceil(b / 2)`` bits and the Q part
``bq = floor(b / 2)``: ``nI = n[bi-1:0]`` and ``nQ = n[b-1:bi]``. Each part
becomes an odd level through a Gray decode: ``L = gray2bin(n)`` and
``level = 2 L - (2^bits - 1)``. A part with no bits (Q when ``b = 1``) has
level 0. This gives square QAM for even ``b``, BPSK for ``b = 1`` and a 4x2
rectangle for ``b = 3``.

For odd ``b = 2 m + 1 >= 5`` the rectangle is folded into a cross. Where
``|I| > 3 * 2^(m-1)`` the point ``(I, Q)`` moves to
``(sign(I) * |Q|, sign(Q) * (|I| - 2^(m-1)))``. For ``b = 5`` this turns the
8x4 rectangle into the 32-point cross (6x6 without corners).

The levels are scaled to 8 bits so that every constellation has the same
mean power: ``value = (level * S_b + 32) >>> 6``, separately for I and Q.

====  ====  =======  =======================
b     S_b   P_b      largest value
====  ====  =======  =======================
1     4096  1        64
2     2896  2        45
3     1672  6        78
4     1295  10       61
5     916   20       72
6     632   42       69
7     452   82       78
8     314   170      74
9     225   330      81
10    157   682      76
11    113   1322     83
12    78    2730     77
====  ====  =======  =======================

``S_b = round(4096 / sqrt(P_b))``, where ``P_b`` is the mean of
``I^2 + Q^2`` over the constellation in level units. The RMS of a point is
then 64 in every case.

Pseudo-random BPSK
------------------

An unloaded stream sends ``(+64, 0)`` or ``(-64, 0)``. With ``n`` the symbol
number (the count of symbols started since the datapath reset, modulo 256;
the first symbol is 0), ``s`` the stream (0 or 1) and ``c`` the carrier
(1 to 2,047), form the 20-bit key ``k = n * 4096 + s * 2048 + c`` and

::

  h1 = (k * 40503 + 370085) mod 2^20
  h2 = ((h1 XOR (h1 >> 10)) * 40503) mod 2^20

The value is ``-64`` when bit 19 of ``h2`` is 1, else ``+64``. The second
round is needed because the top bit of a single affine map changes slowly
with ``k``: neighbouring carriers then shared their sign 92% of the time, and
a symbol with every carrier unloaded and one precoder matrix saturated the
IFFT. Both appearances of a carrier (points ``c`` and
``4096 - c``) use the same value, and the second is conjugated like any other
point, which changes nothing for a real value.

Precoder
--------

The codebook has 256 words of 48 bits: bits 11:0 ``a_re``, 23:12 ``a_im``,
35:24 ``b_re``, 47:36 ``b_im``, each 12-bit signed at scale 2^11. The matrix
is ``[[a, b], [-b*, a*]]``. For a carrier with stream values ``s0`` and ``s1``
(8-bit I and Q) and the codebook word at its precoder index, the exact
integer products give

::

  A_re = a_re*s0_re - a_im*s0_im + b_re*s1_re - b_im*s1_im
  A_im = a_re*s0_im + a_im*s0_re + b_re*s1_im + b_im*s1_re
  B_re = a_re*s1_re + a_im*s1_im - b_re*s0_re - b_im*s0_im
  B_im = a_re*s1_im - a_im*s1_re - b_re*s0_im + b_im*s0_re

that is ``A = a s0 + b s1`` and ``B = a* s1 - b* s0``. For a point used as it
is (``p < 2048``) the IFFT input is ``Z = A + j B``, and for a conjugated one
``Z = A* + j B*``:

::

  direct:      Z_re = A_re - B_im     Z_im = A_im + B_re
  conjugated:  Z_re = A_re + B_im     Z_im = B_re - A_im

  Z = sat16((Z_exact + 16) >>> 5), for each part

Points 0 and 2048 are forced to zero.

Twiddle factors
---------------

All rotations in the design use one rule. An exponent ``e`` from 0 to 4,095
stands for ``W^e = exp(+j 2 pi e / 4096)``. For ``f`` from 0 to 512 the octant
table gives

::

  C[f] = min(2047, round(2048 cos(2 pi f / 4096)))
  S[f] = min(2047, round(2048 sin(2 pi f / 4096)))

With ``e = 1024 q + f`` (``q`` 0 to 3, ``f`` 0 to 1023):

* ``f = 0``: the rotation is exactly ``j^q``, with no rounding (multiply by 1,
  ``j``, -1 or ``-j``, with ``sat16`` on each negated part).
* ``1 <= f <= 512``: ``(c, s) = (C[f], S[f])``.
* ``513 <= f <= 1023``: ``(c, s) = (S[1024 - f], C[1024 - f])``.
* Then by quadrant: ``q = 0`` gives ``(c, s)``, ``q = 1`` gives ``(-s, c)``,
  ``q = 2`` gives ``(-c, -s)`` and ``q = 3`` gives ``(s, -c)``.

A general rotation of ``x`` by ``(wr, wi)`` is

::

  y_re = sat16((x_re*wr - x_im*wi + 1024) >>> 11)
  y_im = sat16((x_re*wi + x_im*wr + 1024) >>> 11)

The twiddle SRAM holds ``W^1`` to ``W^512``: word ``w`` (0 to 255) holds
``W^(2w+1)`` in bits 23:0 and ``W^(2w+2)`` in bits 47:24, each as cosine in
the low 12 bits and sine in the high 12 bits. Software loads it over SPI
while the transmitter is idle. Smaller rotations use the same values from
tables in logic.

Rotator
-------

The guard length ``G`` is 32 to 1,024 in steps of 32. Point ``p`` is rotated
by the exponent ``e = (-p * G) mod 4096``, which is a multiple of 32, so only
17 octant entries (``f`` = 0, 32, ..., 512) are needed. This delays the IFFT
output cyclically by ``G`` samples, so that its first ``G`` samples are the
guard interval.

IFFT
----

The IFFT is decimation in time with bit-reversed input and natural output, in
12 radix-2 stages ``s = 1`` to 12. Stage ``s`` pairs positions ``n`` and
``n + h`` with ``h = 2^(s-1)`` and ``n mod 2h < h``. The radix parameter
``k = FFT_RADIX_LOG2`` (2 to 5) groups the stages: group ``g`` holds stages
``s0 = (g-1) k + 1`` to ``s1 = min(g k, 12)``, with ``L = s1 - s0 + 1`` and
``M = 2^(s0-1)``.

At the entry of each group with ``g >= 2``, the sample at position ``n`` is
rotated by the exponent

::

  e = ((n mod M) * bitrev_L((n >> (s0-1)) mod 2^L)) * 2^(12 - s1)

Within the group, at stage ``s`` with ``jj = s - s0 + 1``, the lower sample of
each pair (position ``n + h``) is rotated by

::

  e = ((n >> (s0-1)) mod 2^(jj-1)) * 2^(12 - jj)

which is a multiple of 1,024 (trivial) for ``jj <= 2``. Then the butterfly is
``a + b`` on the upper position and ``a - b`` on the lower one, computed
exactly in 17 bits, and scaled:

* odd stages (1, 3, 5, 7, 9, 11): ``out = sat16((v + 1) >>> 1)``, where the clamp acts only on ``v = 65535``
* even stages: ``out = sat16(v)``

Every rotation uses the twiddle rule above. Samples are 16+16 bits throughout.
The whole transform computes ``y[n] = (1/64) sum_p X[p] exp(+j 2 pi p n / 4096)``
up to rounding.

Pipeline structure
~~~~~~~~~~~~~~~~~~

Each stage is a single-path delay feedback stage whose delay line is a pure
delay of ``h`` cycles that runs in every cycle. The stage's phase counter
advances only on valid input. A valid input in the first half of a ``2h``
block goes into the delay line; one in the second half meets its partner at
the delay line's output, leaves as ``a + b`` and sends ``a - b`` into the delay
line, which brings it out ``h`` cycles later whether or not new input arrives.
So each stage drains on its own, and a symbol of 4,096 contiguous inputs
leaves every stage as 4,096 contiguous outputs, ``h`` cycles and the stage's
register latency after it entered. Delays of 1 to 32 are flip-flops. Delays
of 64 to 2,048 are SRAMs: the 256-sample line uses the two-port macro with
one sample a word, the others hold two samples a word and alternate one read
and one write, paired on the core's free-running phase.

Symbols always enter the IFFT on the even phase (see the scheduler), so the
pairing of every SRAM line is the same for every symbol and a read never meets
a write.

Guard, window and overlap
-------------------------

For symbol ``n`` with IFFT output ``y[0..4095]``, the extended symbol has
``4096 + G`` samples, ``v[m] = y[m]`` for ``m < 4096`` and
``v[m] = y[m - 4096]`` for ``m >= 4096``. The window length ``beta`` is 0, 8,
16, 32, 64 or 128, with ``2 beta <= G``. The weights (scale 2^12) are

::

  R_beta(i) = round(4096 sin^2(pi (2i+1) / (4 beta)))     i = 0 .. beta-1
  w[m] = R_beta(m)                       m < beta
  w[m] = 4096 - R_beta(m - (4096+G-beta))  m >= 4096 + G - beta
  w[m] = 4096                            otherwise

so that a rising weight and the falling weight at the same index add to
exactly 4,096. ``R`` is one table of 255 entries indexed by
``q = (2i + 1) * 128 / beta``.

The output is the sum of every extended symbol that is active at that cycle,
for each port separately (port A from the real part, port B from the
imaginary part):

::

  out = sat12((sum of w[m] * v[m] + 32768) >>> 16)

Symbols start ``T = 4096 + G - beta`` cycles apart within a burst, so two
symbols overlap for ``beta`` samples. A symbol that starts a new burst adds
nothing from the previous one unless the previous tail is still running, in
which case the two are added in the same way. When no symbol is active the
output is 0.

MAC FIFO threshold
------------------

``mac_buf_free`` must fall early enough that every word that the MAC sends
after the fall still finds an entry. Let the flag register see ``T`` on
rising ``mac_clk`` edge k, where ``T`` counts the stored entries and the
word in the capture register, which that edge writes. In the worst case the
core side reads nothing from then on (the unpacker stalls with the output
register full, so that register holds nothing of this count), and the
entries fill as follows.

=======================================================  =======
source                                                   entries
=======================================================  =======
stored by edge k, with the word written from capture     ``T``
the word that the capture register takes on edge k       1
words sampled on edges k+1 to k+M, after the fall        ``M``
=======================================================  =======

So ``T + 1 + M`` must not exceed the 16 entries, and ``T = 15 - M``.
``M`` counts transfers (a word, a strobe, or both in one cycle), each of
which takes an entry, from edge k on. The flag reaches the MAC through the
output pad, and a MAC that launches its transfer for edge k+1 before it can
see the fall must count that transfer among its ``M``. Release 1.2 counted
the same way. The read pointer reaches the write side through a two-stage
synchronizer, so the count can be up to three ``mac_clk`` cycles old. It
then reads high, never low, and the flag only falls earlier.

=========  ======  ====  ==========================================
release    ``M``   T     ``mac_if`` constants
=========  ======  ====  ==========================================
1.2        4       11    ``FREE_LIMIT`` 5, ``USED_LIMIT`` 10
1.3        6       9     ``FREE_LIMIT`` 7, ``USED_LIMIT`` 8
=========  ======  ====  ==========================================

The flag is ``used + request <= USED_LIMIT`` with ``USED_LIMIT = T - 1``.
At full loading the unpacker takes three words in four cycles, so the
FIFO fills by one entry every four cycles while the MAC sends, and the
flag falls two entries sooner in release 1.3. It rises again when 8
entries are left, about 11 cycles of words for the unpacker. A MAC that
takes longer than that to send again after the rise, counting the pad and
the capture and synchronizer cycles, starves the unpacker and makes a
symbol late at G = 32. The MAC must therefore send again within 6
``mac_clk`` cycles of seeing the flag rise. The testbench measures the
margin that is left (review finding W1).

Symbol scheduling
-----------------

A free-running phase bit toggles on every ``core_clk`` cycle from the
datapath reset. The feed starts a symbol only on an even cycle. Slots are
even (``G`` and ``beta`` are even), so a whole burst stays on even cycles.
The feed decides a strobe's fate 3 core cycles after the strobe arrives in
the core, comparing that cycle with the grid point.

* A strobe that reaches the feed while no symbol is running, or after the
  next grid point (the previous start plus ``T``) has passed, starts a new
  burst a fixed number of cycles later, rounded up to the next even cycle.
* A strobe that arrives while a symbol is running and before its grid point is
  queued (one deep) and starts exactly on the grid point.
* A strobe that finds one already queued is dropped and sets the drop status
  bit. The feed and the unpacker then both pass over that symbol's buffer,
  so that ping-pong order is kept.

The feed reads one table row and one buffer row every second cycle (on the
even phase) and each read serves two IFFT points. The unpacker has the odd
phase of the table and of the buffer it writes.

Latency
-------

The latency is measured from the ``mac_clk`` edge that samples
``mac_sym_start`` at the pin to the rising ``core_clk`` edge on which the
AFE samples the first guard sample, in core cycles. The sample leaves the
east pins on the falling edge half a cycle before, and it is the same edge
on which the output registers took it up to release 1.1, so the figures
did not change with the data's launch edge. The first output needs all
4,096 inputs, so 4,095 cycles are fixed and 65 are left for the pipeline.

==========================================  ======
part                                        cycles
==========================================  ======
strobe pad, synchronizer, feed start         6
table and buffer read, codebook read         4
precoder, mirror, rotator                    8
IFFT pipeline beyond the 4,095-cycle fill    32
``tx_out``, output registers, pads           8
margin                                       7
==========================================  ======

The exact figure is measured by the testbench. It must be the same for any
loading and for every guard and window setting, within one cycle of
synchronizer uncertainty and one cycle of even alignment, and never more than
4,160. Measured from the ``mac_clk`` edge to the ``core_clk`` edge in core
cycles, unrounded, it varies by less than 2 cycles.

These figures are those of a new burst. A queued symbol starts on its grid
point, so its latency is that of a new burst plus the time by which its
strobe came before one that would start a new burst on that grid point.
Every symbol meets 4,160 cycles only when the MAC sends each strobe of a
burst at most 13 cycles before that time (4,160 less the 4,147 cycles of a
new burst at G = 32). The requirements rely on the MAC timing its strobes to
the AC line cycle. The testbench's
throughput runs queue strobes up to 1,792 cycles early at G = 1,024 (run
w1_01), so their queued symbols come later than 4,160 cycles after their
strobes, and only the latency runs measure the bound.

As built, the strobe pin to the first rotator output takes 17 to 19
cycles (the feed starts 4 or 5 cycles after the strobe reaches the core,
which leaves the unpacker time to write row 0 of a one-word symbol), the IFFT
adds 27 cycles beyond its fill at radix 2^3, and ``tx_out`` 5 cycles to the
pins. The testbench measures 4,147 cycles at G = 32 and 4,146 at G = 1,024
(runs signoff_12 and signoff_14), so the strobe-to-start part runs up to 2 cycles over its budget and is paid
from the margin.

Throughput
~~~~~~~~~~

Within a burst each port sends one sample in every ``core_clk`` cycle, so the
throughput is 100 samples per port per microsecond at any guard and window
setting. The testbench measures it on a burst of four back-to-back symbols at
full loading (12 bits on both streams of every carrier), with each strobe
queued early in the running slot. It counts the samples of each port that
leave the east pins and match the reference model, from the burst's first
sample to the last sample of its windowed tail, and divides the smaller
count by the time from the first sample to the end of the last one's cycle.
Each run uses the widest window that its guard allows.

==========================  =========  ========  =======================
figure                      G          beta      samples per port
==========================  =========  ========  =======================
``tx_msps_short_guard``     32         16        16,464 (4 x 4,112 + 16)
``tx_msps_long_guard``      1,024      128       20,096 (4 x 4,992 + 128)
==========================  =========  ========  =======================

``tx_msps`` repeats ``tx_msps_short_guard``, and its run is also the workload
for power.

Memories
--------

========================  =================================  ======================================
instance                  macro                              use
========================  =================================  ======================================
``u_carrier_table``       RM_IHPSG13_1P_1024x32_c2_bm_bist   rows of two table entries
``u_codebook``            RM_IHPSG13_1P_256x48_c2_bm_bist    256 precoder matrices
``u_carrier_buf0``        RM_IHPSG13_1P_1024x64_c2_bm_bist   QAM points, ping
``u_carrier_buf1``        RM_IHPSG13_1P_1024x64_c2_bm_bist   QAM points, pong
``u_delay_2048``          RM_IHPSG13_1P_1024x64_c2_bm_bist   IFFT stage 12, two samples a word
``u_delay_1024``          RM_IHPSG13_1P_512x64_c2_bm_bist    stage 11
``u_delay_512``           RM_IHPSG13_1P_256x64_c2_bm_bist    stage 10
``u_delay_256``           RM_IHPSG13_2P_256x32_c2_bm_bist    stage 9, one sample a word
``u_delay_128``           RM_IHPSG13_1P_64x64_c2_bm_bist     stage 8
``u_delay_64``            RM_IHPSG13_1P_64x64_c2_bm_bist     stage 7 (32 rows used)
``u_twiddle``             RM_IHPSG13_1P_256x48_c2_bm_bist    W^1 to W^512
``u_guard_buf``           RM_IHPSG13_1P_512x64_c2_bm_bist    up to 1,024 guard samples, two a word
========================  =================================  ======================================

A sample in an SRAM word is 32 bits: real part in the low 16 bits, imaginary
part in the high 16. A word of two samples holds the earlier one in bits 31:0.
After a symbol, word w of the guard buffer holds that symbol's IFFT outputs
y[2w] (bits 31:0) and y[2w+1] (bits 63:32), for 2w below G.
Every SRAM output goes straight into a register next to the macro, and every
SRAM input comes from a register next to it. ``A_DLY`` is tied to 1, the BIST
port is tied off, and unused mask bits are tied.

SPI memory numbers: 1 carrier table, 2 codebook, 3 carrier buffer 0,
4 carrier buffer 1, 5 to 10 the delay lines from 2,048 down to 64, 11 twiddles,
12 guard buffer.

Memory enables
~~~~~~~~~~~~~~

To save power each SRAM is enabled only when it has work. Its enable
(``A_MEN``, or ``A_WEN`` and ``A_REN`` on the two-port macro) is a register
next to the macro, set for the clock edge after a request and low at every
other edge. An SPI item for a memory is one request, served only while the
transmitter is idle.

======================================  ================  ==========================================================
instance                                clock             requests, besides SPI items
======================================  ================  ==========================================================
``u_carrier_table``                     ``core_clk``      each row read of the feed (even cycles of a symbol, none
                                                          for pair 0) and each row fetch of the unpacker (odd cycles
                                                          while it walks a symbol and its row queue has room)
``u_carrier_buf0``, ``u_carrier_buf1``  ``core_clk``      each row read of the feed from that buffer (even cycles)
                                                          and each row that the unpacker writes into it; rows with
                                                          no loaded stream are not written
``u_codebook``                          ``core_clk``      each point that enters the precoder, 4,096 per symbol
``u_delay_2048`` to ``u_delay_64``      IFFT clock        every edge while the IFFT runs; on ``u_delay_256`` the
                                                          write and read ports alike
``u_twiddle``                           IFFT clock        every edge while the IFFT runs
``u_guard_buf``                         ``tx_out`` clock  each guard write (every second sample of the first G of a
                                                          symbol) and each guard read, G edges per symbol
======================================  ================  ==========================================================

The IFFT runs from the cycle after a point enters it until the cycle after
its last stage and rotation have emptied. Its clock stops while it is idle
and no memory access is in flight, and the enables of its seven SRAMs (six
delay lines and the twiddles) are not
cleared when it stops. The enable taken at its last running edge therefore
stays high while the clock is stopped, and each of these SRAMs makes one more
access at the next edge of the IFFT clock. That edge comes with the next
symbol or with the next SPI item for any memory, since every SPI access
starts the IFFT clock. ``tx_out`` keeps its clock running for one edge after
the last guard request, so the guard buffer's enable is cleared.

Unit interfaces
---------------

Every unit below is a module of its own name under ``cutworm_core``. Streams
are valid-qualified and carry one sample a cycle. ``rst_dp_n`` is the
datapath reset (chip reset or ``DP_RESET``), active low, asynchronous assert
and synchronous release on ``core_clk``. Widths in brackets.

Common to the core (from ``clk_rst`` and ``spi_regs``):

=======================  ======================================================
signal                   meaning
=======================  ======================================================
``clk``                  ``core_clk`` after the pad
``rst_dp_n``             datapath reset
``rst_macif_core_n``     MAC interface reset, core side (chip, DP or MAC reset)
``rst_macif_mac_n``      the same on ``mac_clk``
``mac_clk_g``            MAC clock after the scan mux
``scan_en``              to every clock gate's test enable
``cfg_run``              ``CTRL.RUN``
``cfg_port_a_en`` etc.   ``CTRL.PORT_A_EN``, ``CTRL.PORT_B_EN``
``cfg_guard[10:0]``      ``G``
``cfg_beta[7:0]``        ``beta`` in samples
=======================  ======================================================

``mac_if`` to ``unpacker`` (FIFO read side, core clock): ``fifo_empty``,
``fifo_pop`` (in), ``fifo_word[15:0]``, ``fifo_has_word``, ``fifo_end``.
An entry holds a word, an end-of-symbol marker, or both (word first).
``mac_if`` to ``feed``: ``strobe`` (one-cycle pulse, core clock).
``feed`` to ``unpacker``: ``strobe_arrived`` (the strobe of the symbol that
the unpacker works on has reached the feed) and ``symbol_dropped`` (that
strobe was dropped or came while ``CTRL.RUN`` was 0).
``unpacker`` and ``feed`` to ``mac_if``: ``buf_ready`` (the unpacker has a
released buffer and the transmitter runs), which ``mac_if`` folds into
``mac_buf_free`` through a synchronizer.

``feed`` to ``precoder``: ``valid``, ``first`` (position 0 of a symbol),
``point[11:0]``, ``conj`` (point above 2048), ``zero`` (points 0 and 2048),
``index[7:0]``, ``s0_re``, ``s0_im``, ``s1_re``, ``s1_im`` (8 bits each).

``precoder`` to ``rotator``: ``valid``, ``first``, ``point[11:0]``,
``z_re``, ``z_im`` (16 bits).

``rotator`` to ``ifft``: ``valid``, ``first``, ``x_re``, ``x_im``.

``ifft`` to ``tx_out``: ``valid``, ``first`` (sample 0 of a symbol),
``y_re``, ``y_im``.

Status events to ``spi_regs`` are one-cycle pulses on ``core_clk``:
``ev_short``, ``ev_long`` (unpacker), ``ev_dropped`` (feed),
``ev_overflow`` (``mac_if``, synchronized). Units report ``idle`` (nothing in
flight), the unpacker only with an empty FIFO, and ``spi_regs`` ANDs them
with ``!cfg_run`` and with the datapath reset's busy flag; ``feed`` reports
``sym_started`` for the symbol counter.

Memory access from SPI uses one bus on ``core_clk``, which ``spi_regs``
drives only while the transmitter is idle: ``mem_sel[3:0]`` (the memory
number), ``mem_addr[9:0]`` (word), ``mem_wr``, ``mem_rd`` (one-cycle
pulses), ``mem_wdata[63:0]``, ``mem_wmask[63:0]``. The unit that owns the
memory answers a read with ``mem_rvalid`` and ``mem_rdata[63:0]`` within
4 cycles; ``cutworm_core`` ORs the answers. ``spi_regs`` translates the table's
carrier numbers into rows and halves before the bus. The owners are:
``feed`` (carrier table, both carrier buffers), ``precoder`` (codebook),
``ifft`` (six delay lines, twiddles) and ``tx_out`` (guard buffer).

Floorplan
---------

The package is a 100-lead QFP of 14 x 20 mm, so the die is a 3:2 rectangle
with its long edges on the west and east, where the data enters and leaves.
Pads stand in the package's side order.

=====  =================================================  =======  ======  =====
side   signals                                            signals  supply  leads
=====  =================================================  =======  ======  =====
west   ``mac_clk``, ``mac_data``, ``mac_valid``,          20       2       30
       ``mac_sym_start``, ``mac_buf_free``
east   ``afe_a_*`` north of ``afe_b_*``, each clock in    26       4       30
       the middle of its 12 data pads
south  ``core_clk``, ``rst_n``, SPI, ``irq``,             9        4       20
       ``tx_en_*``
north  ``scan_in``, ``scan_out``, ``scan_en``,            10       4       20
       ``scan_mode``
=====  =================================================  =======  ======  =====

The core supply pairs (``vdd``/``vss``) are two on the north and two on the
south side, and the pad ring's IO supply pairs are one on the west and two on
the east, next to the 26 output drivers.

The 12 macros take 1.66 mm2.

=====================  =====  ================  ==========
macro                  count  size (um)         area (mm2)
=====================  =====  ================  ==========
1P 1024x64             3      784.48 x 336.46   0.792
1P 512x64              2      784.48 x 191.34   0.300
1P 256x64              1      784.48 x 118.78   0.093
1P 64x64               2      784.48 x 64.36    0.101
1P 256x48              2      596.48 x 118.78   0.142
1P 1024x32             1      416.64 x 336.46   0.140
2P 256x32              1      702.83 x 136.97   0.096
=====================  =====  ================  ==========

Two 784 um macros side by side with a 40 um gap set the core width at
about 1.6 mm. The macros stand in three groups, each two rows mirrored about
a horizontal channel, so that each macro's pin edge faces the logic of its
channel.

==========  ============================  ===========================  =========================================
group       north row (pins down)         south row (pins up)          channel logic
==========  ============================  ===========================  =========================================
north       carrier buffers 0 and 1       carrier table, codebook      ``unpacker`` west, ``feed``, ``precoder``
middle      ``u_delay_64``,               ``u_delay_512``,             IFFT stages, west to east on top and back
            ``u_delay_128``               ``u_delay_256``              on the bottom
south       ``u_twiddle``,                ``u_delay_1024``,            last IFFT stages, ``tx_out`` at the east
            ``u_guard_buf``               ``u_delay_2048``             end
==========  ============================  ===========================  =========================================

``mac_if`` sits at the west edge by its pads, the flip-flop delay stages and
the ``rotator`` between the north and middle groups, and the output registers
by the east pads.

The outline was fixed at RTL freeze from the routed layout of run route_17,
whose standard cells took 1.164 mm2 with scan, clock tree and repair (decap
and fill cells are not counted). With the macros' 1.664 mm2 the core needs
2.828 / 0.52 = 5.439 mm2 for 52% utilization. Each side of the die loses
395 um to the seal ring offset, the bond pads, the pads and the core supply
ring, so a 3:2 die with a core ``w`` wide has a core about ``1.5 w + 391``
um tall, and ``w = 1778.3`` um, rounded down to 3,704 sites. On the site
and row grid that is a core of
1777.92 x 3058.02 um (5.437 mm2, 52.0%) in a die of 2568.00 x 3852.00 um
(9.89 mm2). The macro rows take 1402 um of the core's height, and the bands
west and east of the macros are 84 um wide.

=================================  =============  ================
item                               route_17       this outline
=================================  =============  ================
die (um)                           2603.52 x      2568.00 x
                                   3905.28        3852.00
core (um)                          1813.44 x      1777.92 x
                                   3110.94        3058.02
west and east bands (um)           102            84
channels, north to south (um)      441, 289, 287  427, 282, 280
=================================  =============  ================

The pads are spread evenly along the north, south and east sides, 107 um
apart on the east, and packed at a 90 um pitch toward the north end of the
west side. A core supply feed leaves its pad on TopMetal2, drops to TopMetal1
and crosses the outer ring between the other net's straps. It takes the
widest of 60, 50, 40, 30 and 20 um that fits there, since a strap can cross
the middle of a pad at the 90 um strap pitch. The narrowest, 20 um with 144
vias, carries many times the 11 mA that a core supply pad delivers.

Signals route on Metal1 to Metal5. The core grid uses TopMetal1 and
TopMetal2, with rings fed from the four core supply pad pairs, and Metal5
straps over every SRAM to reach the macros' Metal4 supply pins. Wide
TopMetal2 lines keep 5 um apart where they run side by side for more than
50 um.

Clocks
------

=================  ======================  =======  =========================================
SDC clock          source                  period   registers
=================  ======================  =======  =========================================
``core_clk``       pad ``core_clk``        10 ns    all but the two below
``mac_clk``        pad ``mac_clk``         10 ns    ``mac_if`` capture and FIFO write side
``spi_sclk``       pad ``spi_sclk``        50 ns    ``spi_regs`` shift logic
``afe_a_clk``,     output ports, a copy    10 ns    none (forwarded)
``afe_b_clk``      of ``core_clk``
``scan_clk``       pad ``core_clk`` in     40 ns    every scan flop through the clock muxes
                   ``scan_shift``
=================  ======================  =======  =========================================

``mac_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``. In
``scan_shift``, ``scan_mode`` selects ``core_clk`` for the MAC and SPI
domains. The clock enters at the south pad, runs on a trunk to the core
centre and is balanced from there. SRAM clock pins are in the same tree and
are scheduled about 0.3 ns early, inside the 0.6 ns skew budget. On the
routed layout the ECO stage reads every clock pin's latency on extracted
wires and delays any flop or SRAM pin that is more than 0.47 ns ahead of
the latest register, which leaves 0.13 ns for the difference between its
extraction and sign-off's. Each AFE port's registers and clock-generation
flip-flops are delayed together, ahead of the port's root, so that their
relation to the forwarded clock stays. The timing
of ``core_clk`` at its pad is taken as a 0.5 ns transition and a duty
cycle of 45 to 55%, so the falling edge that launches the AFE data may lie
0.5 ns from mid-period. The constraints of both modes add that 0.5 ns to
the uncertainty of every path between the two edges. The MAC and SPI
trees' scan branches are aimed 0.1 ns early on placement estimates and
trimmed on extracted wires to the core registers' mean.

Budgets
-------

Board and pad windows
~~~~~~~~~~~~~~~~~~~~~

The AFE samples on the rising edge of the forwarded clock, which follows
the rising edge of ``core_clk``, half a cycle after the data were launched
on its falling edge. The
board asks for 4.0 ns of setup and 1.0 ns of hold at the pins. With 0.3 ns of
setup and 0.05 ns of hold uncertainty, a data pad may change from
``5 - 1.0 - 0.05 = 3.95`` ns ahead of its clock pad to
``5 - 4.0 - 0.3 = 0.7`` ns behind it. On-chip variation of 5% on the pad's
4 ns output delay takes the lag to about 0.26 ns. Each forwarded clock is
therefore made by flip-flops on both edges of ``core_clk``, so that clock and
data pass the same kind of clock-to-output delay. With a 45/55% ``core_clk``
the low phase may be 4.5 ns, and the lag bound falls to 0.2 ns, less than
the on-chip variation of the unshared output paths takes. The data must
then lead their clock by about 0.45 ns at slow, while the match below
lets them lead by 0.5 ns at most, so the AFE setup misses (run route_36).

For SPI in mode 0 at 20 MHz the master samples ``spi_miso`` 50 ns after the
rising edge that launches it. With 22 ns outside and 0.3 ns of uncertainty,
the chip has 27.7 ns from the ``spi_sclk`` pin to the ``spi_miso`` pin.
Launching on the falling edge would leave 2.7 ns, less than the pads alone
take. The master changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge,
up to 22 ns later at the pins, so they arrive as little as 3 ns before the
rising edge that samples them. The SPI registers' clock is delayed to about
2.9 ns at slow so that they meet it.

MAC inputs arrive 1.0 to 4.5 ns after ``mac_clk`` at the pins, and are
captured by registers next to the west pads.

Forwarded clocks against their data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks each forwarded clock to stay within 0.5 ns of its
data pads. Each port's data leave on the falling edge of ``core_clk`` and
its forwarded clock rises on the rising edge, so at the board the data
change with the clock's falling edge and are sampled half a period later.
We compare the delay from the launching ``core_clk`` edge at its pin to
each data pad with the delay from the rising edge to the rising clock pad,
for rising and falling data, at the slow and the fast corner. Call ``L``
the amount by which a rising data pad switches after its clock pad on those
terms. A falling data pad then switches ``L - D`` after it, where ``D`` is
the output pad's rise delay less its fall delay, plus what the output stage
adds to a falling edge over a rising one.

Up to release 1.1 the data left on the rising edge and the clock rose on
the falling edge. Both schemes share the ``core_clk`` pad and the top of
the tree, and their two paths differ in three ways. One of them takes the
input pad's falling edge, which is ``P`` later than its rising edge. Both
end in the same output pad cell, the data on either edge and the clock on
its rising edge. All else is core cells and wires, about 2.3 times slower
at slow than at fast (the registers' mean insertion delay was 2.44 ns at
slow and 1.07 ns at fast in run signoff_05). From the kit's Liberty, with
the 0.5 ns transition that we assume at ``core_clk`` and 10 pF on the
output pads:

==================  ======  ======  ======  =====================================
figure (ns)         slow    typ     fast    source
==================  ======  ======  ======  =====================================
input pad rise      0.125   0.080   0.050   ``sg13g2_IOPadIn``, 0.5 ns in
input pad fall      0.809   0.618   0.483
``P``               0.684   0.538   0.433
30 mA pad rise      4.193   2.626   1.912   ``sg13g2_IOPadOut30mA``, 0.3 ns in
30 mA pad fall      3.918   2.213   1.474
pad ``D``           0.275   0.413   0.438
16 mA pad rise      4.352   2.693   1.923   ``sg13g2_IOPadOut16mA``, 0.3 ns in
16 mA pad fall      4.057   2.284   1.515
==================  ======  ======  ======  =====================================

Whatever the tree and the output stages do to ``L`` at slow, they do about
1/2.3 of it at fast, while ``P`` and the pads do not scale that way. With
``P`` on the clock path (release 1.1), rising data follow
``L_fast = L_slow / 2.3 - 0.136``, since 0.433 - 0.684 / 2.3 = 0.136, and
falling data, which also carry the pad's ``D``,
``L_fast = L_slow / 2.3 - 0.454``. With ``P`` on the data path (release
1.2) the signs of the ``P`` terms flip: rising data follow
``L_fast = L_slow / 2.3 + 0.136`` and falling data
``L_fast = L_slow / 2.3 - 0.183``.

The equations were checked against the routed layout of release 1.1 (run
signoff_07, whose layout route_29 rebuilds with the same netlist) before
the RTL changed. Its worst bits at slow, carried to fast by the release 1.1
equations, against the own check's figures at fast:

=========  ==========  ==============  ==============
port/edge  slow (ns)   fast, expected  fast, measured
=========  ==========  ==============  ==============
a, rise    -0.440      -0.327          -0.398
a, fall    -0.296      -0.583          -0.622
b, rise    -0.293      -0.263          -0.314
b, fall    -0.134      -0.512          -0.533
=========  ==========  ==============  ==============

The measured figures are 0.02 to 0.07 ns earlier than the equations give,
so the equations are a little optimistic at fast and the window below keeps
that much in reserve.

The board's setup window sets the upper bound at slow. From the launching
edge to the AFE's sampling edge there are 5 ns, less 4.0 ns of output delay
and 0.3 ns of uncertainty, so data may lag the clock by 0.7 ns. On-chip
variation charges 5% of both paths, each about 7 ns from its edge, so the
late data and the early clock lose about 0.7 ns between them. Only the part
of the tree that both paths share is given back (the reconvergence credit),
and since the two paths take opposite edges through it, the credit is that
of the faster edge, about 10% of the shared rising-edge insertion. So the
later data edge at slow may lag its clock by no more than about the credit.
The credit that each structure earns, read from sign-off's setup reports:

=========================================  ===========  ========
structure                                  credit (ns)  run
=========================================  ===========  ========
the ``core_clk`` pad and two tree buffers  0.04 (b)     route_18
shared
the pad and five tree buffers shared,      0.10 (a)     route_18
1.01 ns into the tree
each port's registers on a root of their   0.09 (b),    route_19
own, 1.03 and 1.62 ns into the tree        0.15 (a)
the same roots delayed by inverter pairs   0.12 (b),    signoff_07
for the skew limit (ECO stage), 1.26 and   0.17 (a)
1.76 ns into the tree
data on the falling edge, port b's root    0.15 (b),    route_33
delayed by five inverter pairs in the      0.18 (a)
clock repair
=========================================  ===========  ========

With ``P`` on the clock path, matching asks for ``L_slow >= 0.17`` on an
ideally matched bit, while setup allows ``L_slow`` only up to about the
credit. A window therefore exists only when the credit exceeds 0.17 ns, and
at the best credit that we reached, 0.17 ns on port a (run signoff_07), no
window remains for a whole port, whose bits spread by 0.05 to 0.12 ns at
slow. The worst bits ended 0.622 ns (port a) and 0.533 ns (port b) ahead of
their clock at fast in run signoff_07.

With ``P`` on the data path the window opens. The output stage below makes
a falling data edge 0.12 to 0.15 ns later than a rising one at slow
(signoff_07), so the falling data bind setup and the rising data the lower
bound at slow:

=====================  ==================================  ======================
bound                  condition                           on falling ``L_slow``
=====================  ==================================  ======================
setup at slow          falling data lag by the credit       at most 0.12 (b),
                       at most                              0.17 (a)
match at slow          rising data within 0.5 ns            at least -0.35
match at fast          falling data within 0.5 ns, less     at least -0.57
                       the 0.07 ns of optimism
match at fast          rising data within 0.5 ns            at most 0.84
=====================  ==================================  ======================

That leaves about 0.47 ns (port b) to 0.52 ns (port a) for the spread of a
port's bits. The clock repair aims the falling data's lag at slow at the
credit less 0.15 ns, which leaves that much setup slack for routing and
extraction. At the credits of signoff_07 the falling data then lag by 0.02
ns (a) and -0.03 ns (b) at slow and the rising data lead by about 0.10 and
0.18 ns. At fast the falling data lead by about 0.17 to 0.24 ns (a) and 0.20
to 0.27 ns (b), the second figure with the optimism above, and the rising
data lag by about 0.06 to 0.09 ns, so the worst bit should sit near 0.3 ns
at either corner.

The skew limit of 0.6 ns also binds the port's flip-flops. The
falling-edge ones (the data registers and one flip-flop of the clock) take
their clock through ``P`` and an inverter after the root, about 0.76 ns
more than the rising-edge flip-flop of the clock, which is more than the
limit. That flip-flop therefore takes its own delay after the root, which
lengthens the clock path as the match needs anyway. The falling-edge ones
must also stay within the latest register (2.83 ns at slow in signoff_07),
which bounds the root to about 1.9 ns into the tree, against 1.26 and 1.76
ns in signoff_07. The rest of the clock path's delay comes from buffers
between the clock's exclusive OR and its pad buffer, which delay both of
its edges alike.

The output stage is a two-input NOR gate with its inputs joined, followed
by an inverter. It makes a falling data edge later than a rising one,
because the NOR's series pull-up rises slowly (about 0.20 against 0.12 ns
at slow, 0.09 against 0.06 ns at fast), and so offsets part of the pad's
``D``. Up to release 1.3 it was a four-input NOR (0.38 against 0.13 ns at
slow), which made the falling data 0.14 ns later than the rising ones at
slow, where the 45/55% duty cycle makes the latest data edge bind setup. Release 1.1 needed it to move the falling data at fast, which bound
the match (runs route_20 and route_22). A 16 mA pad for the forwarded clock
was also tried and did not help (run route_25), so every east pin keeps the
30 mA pad. Where each attempt left the match is in the run records route_18
to route_25.

The duty cycle of ``core_clk`` moves its falling edge, and with it every
data pad, by the same amount at every corner. The figures above assume
50%, and the constraints allow 45/55%. Each 1% of duty-cycle error moves
the data against their clocks by 0.1 ns. From release 1.4 the clock repair
delays each forwarded clock until its data lead it by up to 0.42 ns on its
estimate, as far as the match allows, and the AFE setup then holds for a
duty cycle within 47.5/52.5% (run route_36).

SRAM timing
~~~~~~~~~~~

At slow_1p08V_125C the 1,024-deep macros read in 7.3 ns, the 512-deep in
6.4 ns and the others in 5.2 ns. From a 10 ns period, 0.3 ns of uncertainty
and about 0.2 ns of setup at the capturing flip-flop leave 2.2 ns on the
1,024-deep macros, so their outputs go straight into registers at the macro.
Input hold at slow is 0.85 to 1.05 ns against a clock-to-output of about
0.4 ns. Scheduling the SRAM clock pins 0.3 ns early takes 0.3 ns off each
hold requirement and gives the read paths 0.3 ns more. The rest is filled by
delay cells on the SRAM inputs, which must stay within the hold-buffer area
limit of 10% of the cell area.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 1.2 V, 36 mV, on each of VDD and VSS. The core has one
level, so the whole budget belongs to it. The grid is fed only from the
eight core supply pads.
