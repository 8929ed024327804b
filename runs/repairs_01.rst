repairs_01: three RTL defects of release 1.3 and the bench checks that find them
================================================================================

Three defects of release 1.3 were seen at the chip's pins against the
interface specification. Each is mended in the RTL of release 1.4, and the
testbench has a check for each that fails on release 1.3 and passes after
the mend. All runs below use Verilator and seed 1, with the bench of commit
``b36edb1``, built once against release 1.3's RTL (``rtl/`` of commit
``07b62a6``) and once against release 1.4's (commit ``141c9c2``).

RUN = 0 in the middle of a symbol
---------------------------------

The unpacker's walk, word intake and start of the next symbol all needed
``CTRL.RUN``, and a stopped unpacker gave up a symbol that had taken no
word. IDLE was ``!(walk_on && active)``, so it read 1 whenever RUN was 0.
The feed went on sending the symbol that it had started, and started a
queued one on its grid point, from rows that the unpacker had not written.
A table or GUARD write was accepted in that state, so a symbol could be
unpacked against two tables.

Release 1.4 lets the unpacker finish every symbol that has taken a word or
whose strobe has reached the feed, whatever RUN is, and leaves the words of
any other symbol in the FIFO. IDLE needs an inactive unpacker and an empty
FIFO. The feed gives the unpacker ``strobe_arrived``, the bit that already
qualified ``symbol_dropped``, so no new long path is made.

The bench's ``loading`` run (quick name ``run_stop``) stops the transmitter
with half a symbol in, about 312 cycles after the strobe of a lone symbol and
of a queued one (both compared sample by sample with the model, over rows
that hold a pattern beforehand), and behind three strobes alone. On release
1.3 it stops at the first::

  CHECK transmitter stopped in a symbol left unfinished, sparse: FAIL 3 errors 10 of 20 words, STATUS read 3000 cycles after the stop

and with ``+keep_going`` the other two fail as well::

  CHECK burst sparse 0.0: FAIL 4157 sample mismatches, 0 tx_en errors, 4192 samples from cycle 359017, 4160 compared, latency 4147 cycles
  CHECK burst sparse 0.0: FAIL 4188 sample mismatches, 0 tx_en errors, 8352 samples from cycle 370445, 8352 compared, latency 4147 cycles
  CHECK transmitter stopped after a strobe, sparse: FAIL 10 errors RUN 0 from 312 and 312 cycles after the strobes, 12 rows with a pattern
  CHECK transmitter stopped behind strobes alone, sparse: FAIL 1 errors 24 carriers without bits

The last one is SHORT, set 6,000 cycles after RUN was set with nothing
sent. On release 1.4 all three pass.

Memory access while DP_RESET waits for mac_clk
----------------------------------------------

IDLE was ``~cfg_run & units_idle`` and did not see that the datapath reset
held the memories' owners in reset, so an SPI access went onto the memory
bus, where nobody served it, without REFUSED. Release 1.4 counts a running
``DP_RESET`` as busy, so the access is refused. The datapath is released one
cycle after the handshake ends and a bus access leaves one cycle after the
decision, so no access reaches an owner still in reset.

The ``latency`` run (quick name ``reset_wait``) stops ``mac_clk``, writes
``DP_RESET`` and makes one write and one read in each of the 12 memories::

  release 1.3  CHECK memory access while DP_RESET waits for mac_clk: FAIL 24 errors 0 of 24 accesses refused, 0 landed
  release 1.4  CHECK memory access while DP_RESET waits for mac_clk: pass 24 of 24 accesses refused, 0 landed

DP_RESET and the AFE data edge
------------------------------

The falling-edge AFE data registers were cleared asynchronously by the
datapath reset, which a rising-edge flip-flop drives, so a ``DP_RESET``
cleared the data just after the rising edge on which the AFE samples them.
In release 1.4 only the chip reset clears them asynchronously. The datapath
reset clears their enable, so they take 0 on the next falling edge.

The ``latency`` run (quick name ``reset_edge``) writes ``DP_RESET`` 23 and
2,913 cycles into a symbol, and every run that has output now checks that
the AFE data change only while ``core_clk`` is low::

  release 1.3  CHECK DP_RESET in a symbol, AFE data change on falling edges: FAIL 1 errors DP_RESET in cycles 24 and 2913 of the symbol, 2953 data changes watched
  release 1.4  CHECK DP_RESET in a symbol, AFE data change on falling edges: pass DP_RESET in cycles 23 and 2913 of the symbol, 2952 data changes watched

Whole bench
-----------

===========  =================  ========  ======================================
run          release 1.3        1.4       figures on 1.4
===========  =================  ========  ======================================
workload     pass               pass      100.00 MS/s, strobe lead 11 cycles
latency      fails on the new   pass      latency 4,147 (G = 32), 4,146
             checks                       (G = 1,024), 100.00 MS/s
loading      fails on the new   pass
             checks
spi          pass               pass
===========  =================  ========  ======================================

The four runs on release 1.4 took 33.7 s together, against about 30 s
before the new checks, which add 1.34 ms of simulated time.

Not covered: the stop is tried at one delay after the strobe, the half
symbol is ended by ``MAC_RESET`` and not by ``DP_RESET``, and the markers
check unloads the 24 carriers that the ``sparse`` case loads rather than
loading every carrier. The memory check accepts an access that lands as
well as one that is refused, and only the refusal has run. The pin check
accepts a change anywhere in the low phase.
