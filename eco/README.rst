Release 1.3 ECO
===============

Release 1.3 lets the MAC send up to six words after it sees
``mac_buf_free`` fall, where release 1.2 allowed four. The flag now falls
when the stored entries plus the captured word reach 9 instead of 11 (the
specification, section "MAC FIFO threshold"). The change is made as an
ECO on release 1.2's routed database, so ``rtl/``, ``tb/`` and the layout
scripts stay as release 1.2 has them, and make still builds that release.

These files run at commit ``dd68fd0``, where ``make signoff`` builds and
signs off release 1.3. Release 1.4 carries the patch in ``rtl/`` and
``tb/`` and is laid out again from its RTL, so from then on the ECO is
outside the build and CI, and ``feeds.tcl`` has become
``flow/feed_pieces.tcl``, which the power grid stage runs.

Files
-----

======================  ===================================================
file                    contents
======================  ===================================================
``mac_buf_free.patch``  the RTL change (``FREE_LIMIT`` 5 to 7 in
                        ``mac_if``) and the testbench's six-word MAC with
                        its FIFO bound check, for ``patch -p1``
``cones.py``            finds the registers whose next-state logic differs
                        between release 1.2's netlist and the patched one,
                        and writes the patched cones for the layout session
``layout.tcl``          the ECO stage on release 1.2's final database
``feeds.tcl``           the core supply feeds in pieces of at most 30 um,
                        sourced by ``layout.tcl``
``eco.mk``              the make rules, included by the Makefile
======================  ===================================================

How it is built
---------------

``make eco-layout`` builds release 1.2's final database first (the
``layout`` target without its GDS), then:

1. copies ``rtl/``, ``tb/``, ``design.json`` and ``tests/cases/`` to
   ``build/eco/source/``, applies the patch there and writes
   ``build/eco/design.json``, which names the patched files;
2. synthesizes the patched copy with the design's own synthesis script;
3. compares the two synthesized netlists in ``cones.py``. Synthesis renames
   every gate and reshapes logic far from the change, so the comparison is
   by value: both netlists are simulated over 4,096 random patterns of the
   registers, memories, pads and ports, which keep their names, and an
   input of a register, memory or pad whose values differ is a changed
   endpoint. Its new cone is copied down to nets whose logic the layout
   already has, found by a structural signature that passes through
   buffers, delay cells and inverter pairs. A difference that the patterns
   miss would show as a failed equivalence of the result;
4. runs ``layout.tcl`` on release 1.2's final database in the flow variant
   ``release13``. It adds the cone's cells, connects the changed register,
   sweeps the gates that no longer reach a load, buffers any base net that
   the new loads take over the library's fanout of 8, and places each new
   cell in the nearest free stretch of a row, where only the fill and
   decoupling cells under it go. Every other cell is locked while the
   placer runs and gets its status back after it. The nets on new cells,
   the register's old net and the nets that lost loads are routed again
   (incremental global route, then detailed route and antenna repair). The
   stage then checks slew, capacitance and fanout on those nets and setup
   and hold at the changed register on extracted wires, and stops if any
   is violated, since no repair is run beyond that. Fill goes back in the
   gaps that are left. Last, ``feeds.tcl`` splits each core supply feed
   wider than 30 um into pieces 6 um apart with the cuts that lie wholly
   inside each, since the kit's slit rules (Slt.c.TM1 and Slt.c.TM2) allow
   no wider TopMetal1 or TopMetal2 without slits; release 1.2's feeds were
   up to 60 um wide (run drc_extra_01);
5. streams the GDS and adds the seal ring and fill as release 1.2 does,
   but with metal fill bars 1.0 um wide, the kit's minimum fill width
   (``flow/fill.py`` in its wide mode), where release 1.2's bars are 0.4
   um.

New cells and nets start with ``eco13_``, which none of release 1.2's
stages uses.

Estimate
--------

Written before the first ECO layout run, from ``build/eco/cones.json``:

* one changed endpoint, the D input of ``mac_buf_free``;
* 16 new cells. The rest of the patched cone (the Gray decode and the
  subtraction) already exists in the layout and is reused;
* 32 cells behind the old D input, most of them shared with the FIFO's full
  flag. The compare alone is swept, at most 25 cells with its repair
  buffers;
* some 30 to 60 fill cells out and as many back in.

From that, the bounds of the ECO configuration's goals are
``cells_added`` 120, ``cells_removed`` 120, ``cells_resized`` 5,
``cells_moved`` 0 and ``nets_rerouted`` 400 (some 50 nets on the new cells
and the neighbours that the router moves).
