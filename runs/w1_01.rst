w1_01: the strobe margin of review finding W1 with a six-word MAC
==================================================================

At full loading the unpacker takes three MAC words in four cycles, so a
symbol of 3,071 words needs about 4,090 cycles of a 4,112-cycle slot at
G = 32 (review finding W1). Release 1.3 drops ``mac_buf_free`` two entries
sooner, at 9, and it rises again below 9. The MAC therefore pauses more
often, and the question is how much of the slot is left.

The bench's ``FIGURE strobe_lead_short_guard_cycles`` (``workload`` run,
G = 32, beta = 16) and ``FIGURE strobe_lead_long_guard_cycles``
(``latency`` run, G = 1,024, beta = 128) give the smallest number of MAC
cycles by which a queued strobe, sent right after its words, comes before
its grid point over the four sustained symbols. A NOTE line gives the
largest. All runs use seed 1 and Verilator, with the bench of commit
``78725fc`` built once against release 1.2's RTL (``rtl/``) and once
against the patched copy (``build/eco/source/rtl``).

======================================  =============  ==================  ============
RTL and MAC                             G = 32         G = 1,024           throughput
======================================  =============  ==================  ============
release 1.2, 4 words late, no restart   12 to 38       892 to 1,798        100.00 MS/s
delay (``+mac_allowance=4
+mac_restart=0``)
release 1.3, 6 words late, restart      11 to 35       892 to 1,792        100.00 MS/s
after 2 to 6 cycles (the default)
release 1.3, 6 words late, restart      -90 to -23     not run             25.04 MS/s,
after 2 to 7 cycles (``+mac_restart=7``)                                   FAIL
release 1.3, 6 words late, restart      -189 to -61    not run             25.03 MS/s,
after 2 to 8 cycles (``+mac_restart=8``)                                   FAIL
======================================  =============  ==================  ============

Release 1.2's row repeats the review's 12 to 38 cycles. With the bench's
MAC, which answers the flag's rise within the same six cycles as its fall,
the margin at G = 32 shrinks by one cycle, and at G = 1,024 it does not
change. Every goal holds: 100.00 MS/s at both guard limits and latency
4,147 and 4,146 cycles (run signoff_10).

A MAC that takes 7 or more cycles to send again misses the slot at G = 32,
so the first queued symbol starts late and the burst fails. The cause is
the lower level at which the flag rises: at 8 stored entries and 0.75
words a cycle, the unpacker has about 11 cycles of words when the flag
rises, and the pad, the MAC's restart and the capture and synchronizer
cycles take up to that. The interface notes give the 6-cycle restart as a
requirement on the MAC. A change that would remove it is a deeper FIFO: at
32 entries the flag could fall at 25 and rise at 24, which covers a
restart of about 25 cycles, at a cost of 16 more 18-bit entries (288 flip-
flops and their clock gates), as a new RTL release rather than an ECO.

The bench's new FIFO check was also run alone (``+test=fifo``). On the
patched RTL it passed with 13 words before the fall and 6 after, and the
seventh word of its second trial was lost with an OVERFLOW event, as it
must be. On release 1.2's RTL it failed: STATUS read ``0x24`` (OVERFLOW and
SHORT) and 4,156 samples of the burst were wrong.
