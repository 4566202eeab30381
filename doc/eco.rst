Release 1.1 ECO: per-carrier conjugation
========================================

Release 1.1 adds CONJUGATE, bit 5 of CARRIER_CONTROL, for a carrier on a band
where the radio's RF path inverts the spectrum. A symbol taken with the bit set
leaves with Q negated after the output scaling. The interface chapter gives the
rule (sections Configuration registers and Conjugation). The change is made as
a functional ECO on the routed database of release 1.0. The RTL, constraints
and flow of release 1.0 stay as they are and still rebuild that database, which
keeps its sign-off. Release 1.1 is a second level, ``salamis_dlm-conjugate``,
made from it by scripts of the flow's kind.

The patch
---------

Every change to released files is a patch in ``eco/``, applied by make to a copy
in ``build/eco/source``:

=================== ============================================================
Patch               Change
=================== ============================================================
``rtl.patch``       ``conjugate_q`` per carrier in the configuration registers;
                    one more descriptor bit in the map writer (``entry_0[46]``,
                    ``entry_1[46]``) and the generator (``walk_fields[33]``); one
                    register each in the pilot unit and the IFFT front; a queue
                    bit per slot and two registers in the IFFT back; the
                    negation in the output region's input register
``model.patch``     the model keeps the bit per carrier and per symbol, and
                    conjugates after the output scaling; the case generator
                    writes 0xC7 in the sizes run and adds the conjugate run
``bench.patch``     the testbench reads the cases of the copy
=================== ============================================================

The negation is made on the path from ``u_ifft_back.u_scale.out_data`` into
``u_cp_buffer.sample_data``, after the limiter, with −(−32,768) given as
32,767. That path crosses from the IFFT back region into the output region on
core_clk and had +707 ps of setup slack at SS in release 1.0, against +208 ps
into the scaling register itself. The conjugate flag of a symbol is taken at
the scaling register's first sample, like the tag, so it holds for every
sample of the symbol, cyclic prefix included.

Cone transfer
-------------

Synthesis of the patched copy uses the release's synthesis script and settings.
Gate and net names of the two netlists differ, and synthesis restructures
logic far from the change, so the registers are compared by function, not by
structure. ``scripts/eco_cones.py`` evaluates the next-state function of every
register of both netlists under 512 random patterns applied at the same
registers, ports and macro outputs of both. A register is taken as changed
when its patterns differ, or when its next state reads a new register. The
second rule catches what random patterns can't show: a scaled Q of −32,768
occurs in one pattern in 65,536.

=================================== ==========================================
Item                                Result
=================================== ==========================================
new registers                       11
changed registers                   16 (``u_cp_buffer.sample_data[31:16]``)
cone cells from synthesis           122
the patch's estimate                133 cells (cones and new registers)
=================================== ==========================================

The edit script connects each cone input to the net that the release's
register, port or macro drives, creates the cone's cells and nets under new
names, and moves the changed registers' D inputs to the new cones. The hold
buffers and inverters that drove only the old inputs fall dead and are removed
by the first ECO stage, which lists them in ``reports/eco_removed.txt``. The
equivalence checks of the sign-off run prove the result equal to the patched
RTL and to the patched synthesis.

Placement, repair and routing
-----------------------------

The ECO runs in three stages, each reading the database of the one before:

============== ========================= =========================================
Stage          Script                    Database
============== ========================= =========================================
edits, place   ``flow/eco_place.tcl``    ``build/eco/layout/eco_placed.odb``
route          ``flow/eco_route.tcl``    ``build/eco/layout/eco_routed.odb``
fill           ``flow/eco_finish.tcl``   ``build/eco/layout/final.odb`` and DEF
============== ========================= =========================================

Fill is taken out first, so that free sites can be used. Each new cell starts at
the mean place of the cells it connects to, found by twenty rounds of averaging
from the release's cells, and the legalizer then moves it to the nearest free
sites. Every cell of the release is locked meanwhile. Each new register joins
the clock leaf net of the nearest release register with the same clock, after
placement, so the leaf grows by one short branch. Buffering and sizing run on
the new logic alone: every cell of the release, and every net that the edits
did not touch, is marked don't-touch for the repair.

Global routing is incremental. The wires of every net whose pins changed are
destroyed, and the router completes them on the release's global routes. The
trunk and feed layer rules of the clock tree stay in force. Fill is placed
again at the end and the GDS is merged from the final DEF, as in the release.

Frozen table
------------

The level's sign-off configuration compares its final layout with the
release's routed DEF:

============== ==================================================================
Keep           Reason
============== ==================================================================
pins           the top level takes the block's pins as placed in release 1.0
pin_order      the top's routes to the pins are unchanged
outline        the die and core are frozen with the RTL of release 1.0
placement      no release cell moves; the only removed cells are the dead hold
               buffers and inverters, listed under except
clock_tree     the tree's buffers, places and sinks are those of release 1.0;
               the eleven new registers are its only new sinks, listed under
               except
============== ==================================================================

Its goals hold the ECO to its own targets: no cell moved, no more cells removed
than the except list holds (46), and at most 199 cells added, one and a half
times the patch's estimate of 133.

In the release run of 1.1, release-1.1 (record "Release 1.1" in runs/), the
comparison gave:

=============== ======= ===========================================
Figure          Value   Goal
=============== ======= ===========================================
cells added     137     at most 199: the 133 cells of the cones and
                        4 buffers of the repair
cells removed   46      at most 46: 30 hold buffers, 16 inverters
cells moved     0       0
cells resized   0       none set
nets rerouted   240     none set
=============== ======= ===========================================

The worst new paths end at ``u_cp_buffer.sample_data``: +182.7 ps of setup
into bit 21 at SS, where the same register had +729.4 ps without the
negation, and +19.7 ps of hold into bit 18, against +26.4 ps before. The
sign-off slacks of the whole block are those of release 1.0 within 0.1 ps
(+29.5 ps setup at SS, +12.4 ps hold at FF).

Scan
----

The eleven new registers are plain flip-flops and stay off the scan chains.
The eight chains therefore keep the lengths and polarity of release 1.0, and
the top level's scan test and patterns need no change. The faults of the new
registers, of their enable and data cones, and of the negation logic, which
works only with ``u_ifft_back.out_conjugate`` at 1, are left untested by scan.
The testbench covers them functionally in the conjugate run.

Clock routing
-------------

``scripts/clock_routing.py`` compares every clock net's routing in the ECO's
final DEF with the release's and lists each net that changed with its new
sinks. In the release run the router moved no clock net other than the eight
leaf nets, of 370 clock nets, that received a new register. Insertion and
skew by region are those of release 1.0 to 0.3 ps at every mode and corner,
with ``scan_clk`` in shift mode at 339.8 ps at SS. The clock report counts
eleven more sinks: two in the ungated region, four in the map region, one in
the IFFT front and four in the IFFT back.
