def_order_01: a net whose wire sign-off's extraction split in two
==================================================================

Run signoff_13 failed its ``parasitics`` item at all three corners on one
net of release 1.5's layout (route_37), ``_009485_``: in each SPEF the load
pin ``A`` of the ``sg13g2_and2_1`` instance ``_063367_`` sat on a node of
its own, with no resistor to the rest of the net. LVS passed, and the
router's own extraction of the same layout joined all six pins. This record
gives what was read and run to find the cause, and the flow step that mends
it. All of it ran on 2026-12-28 on the layout that signoff_13 signed (the
repair stage's DEF, SHA-256 ``c4290e72…``).

The net's wire
--------------

The router writes each net as one DEF statement per segment, via or patch,
in its own order. For ``_009485_`` these are a Metal2 patch at the Via1 of
pin ``B1`` of ``_063484_``, a Metal3 segment from x = 1,500.00 um to
1,503.36 um, a 45 nm Metal2 stub between a Via2 and that Via1, and five
Metal2 segments that meet at one point (1,498.56 um, 2,923.62 um), where a
Via1 lands on pin ``B`` of ``_063389_``: one each toward the driver
``_062381_/Y``, the pin ``_063388_/A``, the Metal3 via and ``_063367_/A``.

OpenROAD reads a DEF net's wire as those separate paths and joins them into
a tree (odb's ``orderWires``) before extraction. The sign-off's OpenROAD
(26Q2) was run with ``-python`` on the database that sign-off wrote from the
DEF, and its wire ordering was called on the block and the result decoded:

* ``_009485_`` came out as two trees. The second starts at ``_063367_/A``
  and ends on the five-way point without a junction to the first, which is
  the open node of the SPEF. It is the only one of 73,826 routed signal
  nets whose wire does not come out as one tree, the same count and net as
  the sign-off item.
* The same twelve statements of that net, encoded again in reversed order,
  in an order with the vias first and in five fixed shuffles, each came out
  as one tree. Only the router's own order is split.
* The database written before the repair stage (read and written to DEF by
  the layout tool) gives the same statement order, so the order is the
  router's and not a result of the repair stage's extraction.

Routing the net again in the repair stage (a change that was not kept) gave
the same statements in the same order, which is why it did not help.

Flow step
---------

``flow/def_order.py`` now writes ``build/layout/final.def`` from the repair
stage's DEF (rule of ``flow/flow.mk``, run with ``openroad -python``). It
reads the DEF with the flow's LEF files in OpenROAD, orders the wires, and
counts the signal nets whose wire stays in more than one tree. Those nets'
routing statements are written again in reversed order, and the file is
read and counted again; a net that is still split gets fixed shuffles, up to
six orders in all, and the step exits 1 and names the net if one is left.
Only the order of a split net's statements changes: the shapes, vias and
patches, and so the GDS, which is streamed from the repair stage's DEF, are
those of the router.

On the DEF of signoff_13::

  def_order: 73826 routed signal nets read, 1 split: _009485_
  def_order: after reordering, 0 split:
  def_order: net _009485_ written in order 1 (1 reversed, 2 and up shuffled)
  def_order: wrote out.def in 15 s

The diff against the input is that one net's thirteen lines, in reversed
order. ``signoff run signoff/cutworm_tx.toml --only
parasitics,slack,electrical -j 4`` with ``-D layout=`` pointing at the
reordered DEF and the GDS of signoff_13 then gave::

  PASS  parasitics   3 of 3 items passed, 180 s
  PASS  electrical   19 of 19 items passed, 180 s
  OPEN  slack        33 of 36 items passed, 181 s

``slack`` fails only on the pending AFE output setup, at -0.22988 ns at slow,
the figure of signoff_13, and hold is +0.057 ns, as there.

The step fails on a net that is really open. In a copy of the DEF, the
Metal3 segment (1,494.72 um to 1,499.52 um at y = 2,961.42 um) of net
``_009486_`` was deleted. The step exited 1::

  def_order: 73826 routed signal nets read, 1 split: _009486_
  def_order: after reordering, 1 split: _009486_
  (five more times)
  def_order: nets still split after 6 orders: _009486_

The main build and the clean clone of commit ``b63ac8b`` (run signoff_14)
each gave the same repair-stage DEF (SHA-256 ``c4290e72…``) and the same
final DEF (MD5 ``604295000b43``), with the one net reordered.

What this does not show
-----------------------

Why OpenROAD's wire ordering splits that one router order was not found:
its source is not on the machine, and only the outcome on this net and the
eight other orders was observed. The router's own extraction, which joined
the net, is of a later OpenROAD database revision (its databases are not
readable by OpenROAD 26Q2), and was not examined further.
