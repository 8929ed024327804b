repairs_02: a MAC interface reset at a dropped symbol's end marker
==================================================================

A ``MAC_RESET`` that lands just after the unpacker has taken the end marker
of a dropped symbol made release 1.4 walk that symbol again and raise SHORT.
The interface specification has a dropped symbol discarded up to its marker
once its strobe has reached the feed, and a MAC interface reset leaves the
feed running and lets only a symbol with rows finish. A dropped symbol has
no rows, so the reset must not make it set SHORT or LONG. The runs below use
Verilator and seed 1, with the bench of commit ``5320fe0``, built once
against release 1.4's RTL (``rtl/`` of commit ``94ab6bb``) and once against
the mended RTL (commit ``4d00b5a``).

Cause and fix
-------------

The MAC interface reset cleared the feed scheduler's strobe count
``next_index``. ``strobe_arrived`` and ``symbol_dropped`` are taken from the
unpacker's symbol number against that count, so both fell for the symbol the
unpacker was on. Its ``end_seen`` and ``active`` are on the datapath reset
and stayed set. With ``walk_on = take || end_seen`` the unpacker then walked
the dropped symbol from its first row with an empty bit count, and the first
loaded carrier ended it short. This needs the reset in the one cycle between
the marker's pop and the end of the symbol, which is why only a sweep finds
it.

In ``4d00b5a`` the count sits on the datapath reset in ``feed_scheduler.sv``.
It keeps its value through a MAC interface reset and is cleared when the
restart ends, once the feed reads nothing and the unpacker is inactive. The
unpacker restarts its own count one cycle later, so both sides still count
from 0 after the restart.

The check
---------

The ``loading`` run (quick name ``drop_reset``) loads a table with stream 0
unloaded and stream 1 notched everywhere except eight carriers with 12 bits
on stream 0. Symbol A is sent 3,000 MAC cycles before its strobe, B is
queued with its strobe 300 cycles after A's, and a strobe alone 20 cycles
later is dropped. In a copy of the bench that printed the unpacker's steps,
B's walk ended 2,060 core cycles after A's strobe and the dropped symbol
took its marker two cycles later. A MAC_RESET write ends 2,052.0
to 2,056.0 cycles after the ``mac_clk`` edge that sampled A's strobe, in 41
tries, and STATUS is read 5,000 cycles later. On release 1.4, with
``+keep_going``::

  ERROR 9586660.0 ns: STATUS 0x14 with the MAC_RESET write ending 2055.3 cycles after A's strobe
  ...
  ERROR 10379620.0 ns: STATUS 0x14 with the MAC_RESET write ending 2056.0 cycles after A's strobe
  CHECK MAC_RESET at a dropped symbol's marker, light: FAIL 8 errors 33 of 41 tries read STATUS 0x10, 8 read 0x14, writes ending 2052.0 to 2056.0 cycles after A's strobe, A started 4146 cycles after it

and on the mend::

  CHECK MAC_RESET at a dropped symbol's marker, light: pass 41 of 41 tries read STATUS 0x10, writes ending 2052.0 to 2056.0 cycles after A's strobe, A started 4146 cycles after it

The cycle of the marker depends on the feed's phase at A's strobe. When the
feed starts A five cycles after the strobe arrives instead of four, B's walk
ends a cycle later. We ran a copy of the bench that takes that placement on
release 1.4, and the failing tries moved to 2,056.3 to 2,057.2 cycles, past
the sweep. The bench therefore probes A alone with strobes one cycle apart,
keeps the placement with the shorter latency (4,146 cycles here), and fails
a try whose A starts with another. Each try starts with a DP_RESET, so the
phase is the same in all of them.

At seeds 2 to 5 (MAC phases 3,977, 3,221, 3,169 and 2,471 ps) release 1.4
read 0x14 in 9, 9, 9 and 8 tries and the mend passed every time. The
four-state simulator draws another MAC phase at seed 1 (4,319 ps). There,
release 1.4 failed ``drop_reset`` in 10 tries, from 2,055.1 to 2,056.0
cycles, and the mend passed ``drop_reset`` and the whole ``loading`` run
(33 s and 90 s).

Before and after
----------------

===========  =======================  ===============  ===================
run          release 1.4, new bench   mend, new bench  mend, bench before
===========  =======================  ===============  ===================
workload     pass                     pass             pass
latency      pass                     pass             pass
loading      fails on the new check   pass             pass
spi          pass                     pass             pass
===========  =======================  ===============  ===================

The check adds 6.46 ms of simulated time to ``loading`` (17.65 to 24.11 ms),
about 1.6 ms for its table and the rest for two probes and 41 tries of about
113 us each. Run times on the mended RTL, with the commands of ``tb/run.sh`` on a
machine shared with other jobs, were as follows.

========  ========================  ========================
run       bench before, 4 runs (s)  bench after, 4 runs (s)
========  ========================  ========================
workload  3.5 to 6.2                3.7 to 5.3
latency   13.2 to 19.5              11.5 to 13.5
loading   20.1 to 28.4              22.5 to 28.7
spi       1.1 to 1.2                0.7 to 1.2
total     40.5 to 55.0              39.6 to 48.1
========  ========================  ========================

The slowest run before the change came at a higher load, so the table shows
the noise more than the cost. The medians of ``loading`` are 21.3 s and
27.8 s, about 6 s more, in line with the simulated time. The 40 s allowed
for the four runs was already reached before the check, and with it the
bench was over that in three of our four runs.

Not run
-------

The gate-level runs, sign-off's bench, coverage and mutant checks, and the
four-state simulator on ``workload``, ``latency`` and ``spi`` were not run.
The check covers a symbol dropped in a full slot, not one whose strobe came
while RUN was 0, and only SHORT, since the walk of an empty bit count ends
at the first loaded carrier. It sweeps one placement of A's strobe, so a
change of the unpacker's or the reset's timing by a cycle can move the
window out of the sweep, and the latency guard only shows that the phase
stayed the same.
