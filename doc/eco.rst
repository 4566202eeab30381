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
by the first ECO stage, which lists them in ``reports/eco_removed.txt``.

Three checks compare the routed netlist of 1.1 with a reference, each in
functional mode (``scan_en`` and ``test_mode`` at 0). Only the first and third
are complete proofs. The figures are those of the release-1.1 run.

=========================== ================================= =========================================
Check                       Reference                         Result in release-1.1
=========================== ================================= =========================================
sign-off ``equiv``          the release's synthesis with the  proved: 78 of 78 outputs, 7,802 of 7,802
                            same edits                        registers' next states, every clock,
                            (``build/eco/synth/edited.v``)    reset and macro input
sign-off ``rtl``            the patched RTL                   7,317 of 7,802 registers proved; 485
                                                              compare points in the IFFT back's
                                                              multipliers rest on 64 random runs of
                                                              20,000 cycles with no difference, so
                                                              they are sampled, not proved
equivalence checker         the patched RTL, synthesized as   EQUIVALENT, a complete proof with
(``make equivalence``)      a reference netlist               registers not paired one to one
=========================== ================================= =========================================

Neither sign-off check compares the ECO's netlist with the patched RTL's own
synthesis. That comparison was tried during the ECO work and left 108
multiplier registers undecided, so it is not a check of the release.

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

Release 1.2: spare cells and scan of the conjugate registers
============================================================

Release 1.2 prepares the database of release 1.1 for tape-out. It adds
clusters of spare cells, so that a fix found after tape-out can be made in the
metal and via layers alone, and it puts the eleven registers that release 1.1
added on the scan chains. The function is that of release 1.1, and the patches
in ``eco/`` are unchanged. Release 1.2 is a third level,
``salamis_dlm-spares``, built in ``build/spares`` on the routed database of
``salamis_dlm-conjugate``, with the design description, sources and synthesis
of release 1.1.

============== ============================ =========================================
Stage          Script                       Output
============== ============================ =========================================
sites          ``scripts/spare_sites.py``   ``build/spares/layout/spare_sites.txt``
scan, spares   ``flow/spares_place.tcl``    ``build/spares/layout/eco_placed.odb``
route          ``flow/eco_route.tcl``       ``build/spares/layout/eco_routed.odb``
fill           ``flow/eco_finish.tcl``      ``build/spares/layout/final.odb`` and DEF
============== ============================ =========================================

The route and fill stages are those of release 1.1. The first stage takes fill
out, swaps and stitches the eleven registers, creates the spare clusters,
legalizes them with every other cell of 1.1 locked, repairs hold on the new
scan connections with the cells and untouched nets of 1.1 and the spares held,
and routes the changed nets globally.

Spare kit
---------

Every cluster holds the same fifteen RVT cells, the smallest drive of each
function except the buffer:

=============== ======================== ========================================
Cells           Master                   Use in a fix
=============== ======================== ========================================
``flop0``,      SDFHx1                   a register, on a chain if needed
``flop1``
``nand0``,      NAND2xp33                AND and OR with an inverter, enables
``nand1``
``nor0``,       NOR2xp33                 OR and AND with an inverter
``nor1``
``inv0``,       INVxp33                  polarity, the select of the AO22
``inv1``
``xor``         XOR2xp5                  a conditional negation, a compare
``aoi22``       AOI22xp33                an inverting two-way select
``oai22``       OAI22xp33                an inverting product of sums
``ao22``        AO22x1                   a two-way mux with an inverter on the
                                         select; the kit has no mux cell
``buf``         BUFx4                    a long net or a hold repair
``tiehi``,      TIEHIx1, TIELOx1         the cluster's high and low tie nets
``tielo``
=============== ======================== ========================================

A cluster is 6.21 um of row, 1.68 um2. The kit is the plan's. The cell mix of
the release 1.1 ECO supports it: of its 137 cells, 11 were flip-flops, 6 XOR
or XNOR gates, 47 inverters and the rest AND, OR and AND-OR gates of two to
five inputs, each of which a fix can build from the NAND, NOR, AO22 and
AOI22 cells of one or two clusters. Most of the inverters restore the
polarity of the inverting flip-flop outputs, so two inverters a cluster were
kept.

Cluster sites
-------------

The standard-cell area is not a rectangle: it is the band between the two
macro rows, the open areas beside and above the macros, and the channels of
8 and 10 um between them. A regular grid over it would either leave registers
in the channels far from a cluster or put clusters where no register is, so
``scripts/spare_sites.py`` chooses the sites by cover instead. The candidates
are points every tenth row and every 50 sites along it, outside every macro
keep-out. The script takes the candidate that reaches the most registers
within 32 um, repeats until every register is reached, and then drops each
site whose registers all have another site. The rule is 35 um from each
register to a cluster's centre, and the 3 um between them allows for the
legalizer's spread of the cluster's cells. Candidates in channels, and within
1 um of one, are used only for registers that no other candidate reaches.

The result is 24 clusters, 360 cells. One of them, ``spare_c19``, lies in the
10 um channel between map buffer banks 0 and 1. That channel holds 21
registers of ``u_map_writer.holding_data`` between y = 122 and 170 um, which
are 38 um or more from any site outside it, so the plan's rule that no
cluster lies in a channel could not be met together with the distance. The
floorplan check allows a cluster in a channel only where some register has
no other cluster within 35 um.

Area budget
-----------

The routed utilization of release 1.1 is 53.83% (21,254.9 of 39,485.4 um2),
and the floorplan check's window ends at 54.0%, 67.2 um2 above it. The spares,
the swapped registers' growth and the stitch's hold buffers together must stay
within 60 um2.

============================================= ============
Item                                          Area (um2)
============================================= ============
24 clusters of 1.68 um2                       40.2
11 swaps, SDFHx1 for DFFHQNx1, 5 sites each   0.8
3 hold buffers on the new scan connections    0.2
total, against 60                             41.3
============================================= ============

The floorplan check prints the growth against the routed DEF of 1.1 and the
margin left in the utilization window. The release run's figures are in the
section Release 1.2 figures below.

Scan of the conjugate registers
-------------------------------

The eleven registers of release 1.1 are the only plain flip-flops of the
design. Each becomes SDFHx1 under its own name, with its D, CLK and QN nets
kept. SDFHx1 is five sites wider than DFFHQNx1, so a register stays in place
where the five sites to its right are free once fill is out, and otherwise
the legalizer moves it to the nearest free sites. Nine stayed in place.
``u_config.carrier[1].conjugate_q`` moved one row up and 1.2 um right, and
``u_ifft_back.out_conjugate`` five sites left in its row.

Each register then goes between the two neighbours of a core_clk chain where
it adds the least chain wire, among the chains that stay within
``SCAN_CHAIN_SPREAD`` (4) flip-flops of the other core chains. It takes the
next flip-flop's scan input net and scan enable leaf, and its QN drives that
flip-flop's scan input. The dfe_clk chain takes none. Chain 6 lies away from
the registers and keeps 1,097, so chains 0 and 1 fill to 1,101 and
``u_map_writer.entry_1[46]`` goes to chain 1, 38.8 um of wire away, where
chain 0 would have been nearer. Hold repair put three buffers on the new scan
inputs of ``u_perm_gen.walk_fields[33]`` and ``u_pilot.conjugate``.

Each chain's polarity follows from its length, because every scan flip-flop
inverts. The integration notes give every chain for the top level's test.

Scan now reaches what release 1.1 left out: the eleven registers can be
loaded and captured, so the stuck-at faults of their pins, of the descriptor
and enable cones that feed them, and of the negation on the Q path into
``u_cp_buffer.sample_data[31:16]`` can be set up and observed. The negation
could be exercised before only with ``u_ifft_back.out_conjugate`` at 1, which
scan could not set. No fault simulation or ATPG was run on either release, so
no coverage figure is given. What stays out of reach is the spares: their
inputs are tied and their outputs open, so their faults are untestable by
construction and must be taken out of the fault list.

Frozen table
------------

The level's configuration compares its final layout with the routed DEF of
release 1.1. Only entries that match a change are listed under except.

============== ==================================================================
Keep           Reason
============== ==================================================================
pins           the top level takes the block's pins as placed in release 1.0
pin_order      the top's routes to the pins are unchanged
outline        the die and core are frozen with the RTL of release 1.0
placement      no cell of 1.1 moves except the two swapped registers that had no
               five free sites beside them, listed under except
clock_tree     the tree's buffers, places and sinks are those of 1.1; the spare
               flip-flops' clock pins are tied low, and the comparison counts
               each as a new sink, so ``spare_*`` is listed under except
============== ==================================================================

A swapped register keeps its name, clock net and, for nine of them, its place,
so the comparison sees it only as a resized cell. Its goals: at most 2 cells
moved (the two registers named above), at most 11 resized (the swaps), none
removed, and at most 382 added, the 360 spares and two hold buffers for each of
the 11 new scan connections.

Metal-only fixes
----------------

A fix after tape-out changes only the wiring of the signal layers, M2 to M7,
and the vias V1 to V6. M1 keeps the cells' pins and the rails. The cells, their places, the spares, their tie
cells and the fill stay as they are, so that the base layers of the masks are
reused. A spare gate is used by cutting its inputs off its cluster's tie nets
and wiring them and its open output to the logic. A used spare flip-flop gets
its CLK from the clock leaf net of the nearest register of the same clock and
region, as the ECO of release 1.1 chose leaves, and its SE from that chain's
scan enable leaf. To go on a chain it is stitched between two neighbours as
above, which changes that chain's length and polarity for the top level's
test. Left off the chains, its SI and SE stay tied, and its faults are listed
as untested. The fix then gets a sign-off configuration of its own with a
``[frozen]`` table that keeps ``base_layers``, and the clock report, the scan
shift and the floorplan check are run on it, the floorplan check with a list
of the used spares. Release 1.3 below is the first such fix.

Equivalence
-----------

The same three checks compare the routed netlist of 1.2 in functional mode
(``scan_en`` and ``test_mode`` at 0). The spares drive nothing and have no
partner in the reference, and the new scan connections are held off by
``scan_en``. The figures are those of the release-1.2 run.

=========================== ================================= =========================================
Check                       Reference                         Result in release-1.2
=========================== ================================= =========================================
sign-off ``equiv``          the synthesis of 1.1 with its     proved: every output, register next
                            edits (``build/eco/synth/         state, clock, reset and macro input
                            edited.v``)                       (6 of 6 items)
sign-off ``rtl``            the patched RTL                   proved but 484 of 26,027 compare points
                                                              in the IFFT back's multipliers, which
                                                              rest on 64 random runs of 20,000 cycles
                                                              with no difference: sampled
equivalence checker         the patched RTL, synthesized as   EQUIVALENT, a complete proof with
(``make equivalence``)      a reference netlist               registers not paired one to one
=========================== ================================= =========================================

Release 1.2 figures
-------------------

The release run of 1.2, release-1.2 (record "Release 1.2" in runs/), gave
SIGNOFF PASS on the level with these figures:

======================================= =========================================
Figure                                  Release 1.2
======================================= =========================================
cells added, removed                    363 (360 spares, 3 hold buffers), 0
cells resized, moved                    11, 2
nets rerouted                           126
cell area growth over 1.1               41.3 um2 of 60: spares 40.2, swaps and
                                        buffers 1.0
utilization, routed                     53.93%, 25.9 um2 (0.07 points) below
                                        the window's 54%
worst register to a cluster             31.9 um, against 35 um
setup, hold (sign-off, ps)              +29.5, +10.3; the hold on the new scan
                                        input out of ``u_ifft_front.conjugate``
other paths than the eleven registers'  those of 1.1 to 0.1 ps
spares' leakage in the tied state       29.7 to 31.1 nW at TT, 374.8 to 422.0 nW
                                        at SS
======================================= =========================================

The clock report is that of 1.1 to 0.3 ps at every mode and corner, with
``scan_clk`` in shift mode at 339.8 ps at SS. The clock routing comparison
found the 8 leaf nets that clock the swapped registers rerouted, because the
scan flip-flop's clock pin lies elsewhere in the cell, with no sink added or
removed; no other clock net moved. The spare flip-flops' clock pins sit on
their tie nets, which are not clock nets, so the clock report counts no new
sink.

Release 1.3: aborted writes to unused addresses
===============================================

Release 1.3 is the first fix made in the metal and via layers alone, on the
spares of release 1.2. A configuration write to an address that holds no
register is aborted and raises ``status_event[1]`` (interface chapter,
Configuration registers). Release 1.3 is a fourth level,
``salamis_dlm-address``, built in ``build/address`` on the routed database of
``salamis_dlm-spares``. Its sources are a copy of its own,
``build/address/source``, with the patches of 1.1 and then those of
``eco/address/`` applied, so that 1.1 and 1.2 are still built from the 1.1
patches alone.

=================== ============================================================
Patch               Change
=================== ============================================================
``rtl.patch``       the parser's abort term for a configuration header with
                    TLAST whose address field names no register
``model.patch``     the same rule in the model, an abort count per beat, and
                    the generator of the 1.3 ``malformed`` run
``bench.patch``     the bench reads the cases of the 1.3 copy, checks up to two
                    aborts from one beat and no event inside a core reset
``spare_gates.txt`` the decode mapped onto the spare kit (not a patch; read by
                    ``scripts/metal_fix.py``)
=================== ============================================================

============== ============================== ==============================================
Stage          Script                         Output
============== ============================== ==============================================
fix            ``scripts/metal_fix.py``       the edits, the used spares, the fix's nets,
                                              the assignment, ``build/address/synth/edited.v``
edit           ``flow/fix_edit.tcl``          ``build/address/layout/fix_edited.odb`` and DEF
route          ``flow/fix_route.tcl``         ``build/address/layout/fix_routed.def``
splice         ``scripts/splice_routes.py``   ``build/address/layout/final.def``
finish         ``flow/fix_finish.tcl``        ``final.odb``, ``final.v``, ``final.spef``
============== ============================== ==============================================

The logic
---------

The parser decides at most one beat in a cycle, and its other aborts are
raised in the cycle of that decision. The new term is raised at the same
point: the configuration start (a configuration header taken with TLAST)
ANDed with the decode of header bits 23:16. The configuration unit is
unchanged, since it already ignores these addresses.

In the routed netlist of 1.2 the configuration-start register's D net is
``~reset & config_start`` (an AND2 ahead of ``u_axis_rx.config_q``), and the
status register's D net is ``~reset & event_abort`` (an inverter ahead of
``status_event_q[1]``). The fix takes the first, ANDs it with the decode and
ORs the result with the second, so both terms are cleared by the core reset
exactly as the register of the RTL is (review case MF-5). Both polarities of
every address bit are at hand: the scan flip-flops of
``u_axis_rx.main_data_q[16]`` to ``[23]`` give QN, and each QN drives an
inverter.

================== ====== ========================================================
Gate               Cell   Function (a\ :sub:`i` is address bit i)
================== ====== ========================================================
bit_2_or_1         NAND2  a2 | a1, from the two QN nets
bit_2_nand_1       NAND2  ~(a2 & a1)
upper_offset_ok    OAI22  ~(a5 & (a4 | a2 | a1)), A2 left on the low tie
offset_bad         NAND2  the offset is over 5, or over 1 with bit 5 set
low_bits_ok        NOR2   a3 clear and the offset valid
high_bits_ok       NOR2   a7 and a6 clear
unused             NAND2  the address holds no register
abort_next         AO22   old D | (configuration start & unused), A2 moved to
                          the high tie, into the status register's D
================== ====== ========================================================

``scripts/metal_fix.py`` takes each gate's spare from the four clusters
nearest to the logic (``spare_c13``, ``spare_c10``, ``spare_c14`` and
``spare_c07``), and moves and swaps gates between free spares of their kind
while the estimated wire (a branch to the nearest pin of a tapped net, and the
span of each new net) shortens. Six gates went to ``spare_c13``, about 23 um
from the header registers and 27 um from the status register, and two NAND2
to ``spare_c14``, since ``spare_c13`` has only two. The mapping and the
assignment, as the script wrote them before routing, are in
``runs/release_1_3_fix.txt``. No flip-flop, buffer or inverter of the kit was
needed.

Routing with every other net held
---------------------------------

The router moves neighbours and clock wires of the nets that it routes,
whatever their wire type. The route stage therefore reads the edited DEF into
a session of its own, makes every net but the fix's special, with its wires
and vias as special wires, and routes the fix's 22 nets with the signal layers
set to M2 to M7. The M7 bands stay closed by the DEF's blockages. The splice
then copies the new routes of those nets into the edited DEF, and every
other line stays that of 1.2. The fix's nets are the nine tapped address nets
(two QN nets and seven inverter outputs), the configuration start, the old
status D net, the eight new nets and the three tie nets whose pins changed.
A tapped net is routed again as a whole.

Frozen table
------------

================= ================================================================
Keep              Reason
================= ================================================================
``base_layers``   the cells, their places and the fill are those of 1.2, so that
                  every base-layer mask is reused
``layers`` M1     M1 holds the cells' pins and the rails and is not routed
``pins``,         the block's abstract and the top level's routes to it are
``pin_order``,    unchanged
``outline``
``clock_tree``    the fix uses no flip-flop, and no clock net is routed again
================= ================================================================

No entry is listed under except. Its goals are 0 cells added, removed,
resized and moved. The ``layers`` item fails on every VIA12 that the fix adds
or removes, because each via has an M1 pad, and every pin of the kit's cells
is on M1, so no connection to a spare can do without one. Each pad lies inside
the cell pin that it lands on, and the drawn M1 of 1.3 equals that of 1.2
(``make mask-xor``). The sign-off command documents that ``layers`` covers
the wires, vias and fill on a layer, so it counts a VIA12 onto an unchanged pin
as an M1 change and can't state that the M1 mask is unchanged. The item stays
open in ``signoff/pending``, with the mask comparison standing in for it.

Room for later changes
----------------------

Release 1.3 adds no cell, so the routed utilization stays 53.93%, 25.9 um2
(0.07 points) below the floorplan check's window of 54%. That is the room for
any later change that adds cells. A fix with spares only, as here, needs
none.

Scan
----

The fix uses no flip-flop, so the chains, their lengths and their polarity are
those of 1.2. The eight gates lie between scan flip-flops: their inputs come
from ``u_axis_rx.main_data_q[17]`` to ``[23]``, whose QN nets are loaded by
scan, and from the configuration start, which is logic of flip-flops on the
chains; their output is captured by ``status_event_q[1]``, a scan flip-flop.
Their stuck-at faults are therefore controllable and observable from scan,
except the stuck-at of an input still held at its tie value (A2 of the OAI22
stuck at 0, A2 of the AO22 stuck at 1), which no pattern can show. The 352
unused spares stay untestable, as in 1.2. No fault simulation or ATPG was run.

Paths through the fix
---------------------

``make net-paths`` reports the worst setup and hold through each of the fix's
nets, on the routed databases of 1.2 and 1.3 with the flow's extraction, in
both modes at SS, TT and FF, and the worst of every other path with the fix's
nets cut at their drivers and register inputs (review case MF-4). Worst over
the fix's nets and other paths, setup then hold (ps):

============= ================== ================== ===================
Scene         through, 1.2       through, 1.3       other paths, both
============= ================== ================== ===================
func SS       +352.0, +57.4      +257.4, +81.9      +22.1, +33.1
func TT       +557.1, +33.0      +496.6, +49.2      +149.4, +20.5
func FF       +668.2, +17.8      +626.5, +29.1      +218.6, +10.3
shift SS      +6,228.3, +57.4    +6,140.1, +81.9    +3,497.1, +33.1
shift TT      +6,442.0, +33.0    +6,381.2, +49.2    +3,624.8, +20.5
shift FF      +6,558.1, +17.8    +6,514.3, +29.1    +3,694.7, +10.3
============= ================== ================== ===================

The worst setup through the fix is the new path from the configuration start
through the AO22 into ``status_event_q[1]``. Hold through the tapped nets rose,
because their loads grew. Every other path kept the worst slack of 1.2 to
0.1 ps. No hold repair was needed.

Changed layers
--------------

``make mask-layers`` compares the routed DEFs of 1.2 and 1.3 shape by shape,
and ``make mask-xor`` the drawn masks of their GDS by area. Both go into the
hand-off as ``salamis_dlm_mask_layers.txt``.

======= ============== ================ ==================
Layer   Shapes added   Shapes removed   Mask
======= ============== ================ ==================
base    0              0                unchanged
M1      0              0                unchanged
V1      33             27               changed
M2      57             54               changed
V2      55             35               changed
M3      71             32               changed
V3      50             5                changed
M4      71             7                changed
V4      54             2                changed
M5      50             1                changed
V5      14             0                changed
M6      9              0                changed
V6      2              0                changed
M7      1              0                changed
======= ============== ================ ==================

Equivalence
-----------

The fix's edits are written into the synthesis of 1.1 as well, so the sign-off
equiv compares the routed netlist of 1.3 with a netlist of the same function
that was never laid out.

=========================== ================================= =========================================
Check                       Reference                         Result
=========================== ================================= =========================================
sign-off ``equiv``          the synthesis of 1.1 with the     proved (6 of 6 items)
                            fix's edits (``build/address/
                            synth/edited.v``)
sign-off ``rtl``            the RTL of the 1.1 and 1.3        proved but 484 of 26,027 compare points
                            patches                           in the IFFT back's multipliers, which
                                                              rest on 64 random runs of 20,000 cycles:
                                                              sampled
equivalence checker         the RTL of the 1.1 and 1.3        EQUIVALENT, a complete proof with
(``make equivalence``)      patches, synthesized as a         registers not paired one to one
                            reference netlist
=========================== ================================= =========================================

Release 1.3 figures
-------------------

The release run of 1.3, release-1.3 (record "Release 1.3" in runs/), gave
SIGNOFF OPEN on the level, with 28 checks passed and only the frozen check's
M1 item open, as above. Its path and layer tables are those given in this
section, which the development build (record "First runs of release 1.3")
gave from the same DEF.

======================================= =========================================
Figure                                  Release 1.3
======================================= =========================================
cells added, removed, resized, moved    0, 0, 0, 0
nets rerouted                           22, the fix's nets
clock nets rerouted                     none of 370
spares used                             8 of 360: 6 in ``spare_c13``, 2 in
                                        ``spare_c14``
setup, hold (sign-off, ps)              +29.5, +10.3, as in 1.2
through the fix's nets (ps)             +257.4 setup at SS, +29.1 hold at FF
other paths                             equal to 1.2
masks changed                           M2 to M7 and V1 to V6
utilization, routed                     53.93%, 25.9 um2 (0.07 points) below
                                        the window's 54%
======================================= =========================================

The clock report is that of 1.2 to 0.1 ps at every mode and corner. The
clock routing comparison found no clock net rerouted. The pictures of the
layout with the used spares and the fix's routes marked are
``doc/layout_address.png`` and, for the area around the parser,
``doc/layout_address_zoom.png``, both drawn by ``make picture`` at the level.

Release 3.1: the grid repair of release 3.0
===========================================

Release 3.1 adds to the supply grid of release 3.0 the M5 to M6 vias that its
grid stage left out. It is a fix in the metal and via layers alone, made on
the routed database of ``salamis_dlm_tall`` with its spares, and signed off as
the level ``salamis_dlm_tall-grid``, built in ``build/tall/grid``. Its RTL,
constraints, testbench, synthesis and netlist are those of 3.0. The routed
netlist of 3.1 is byte for byte that of 3.0 (``make netlist-same``), so its
equivalence is that of 3.0.

============== ============================== ==============================================
Stage          Script                         Output
============== ============================== ==============================================
grid vias      ``flow/grid_vias.tcl``         ``final.odb``, ``final.def``, ``final.v``,
                                              ``final.spef``, ``grid_marks.txt``
GDS            ``flow/gds.py``                ``salamis_dlm.gds``
============== ============================== ==============================================

The stage
---------

``flow/grid_crossings.tcl`` holds the query that the stage, the check and the
grid stage share. For each supply net it takes the net's special wires on M5
and M6 and its M5 to M6 vias, and lists every overlap of an M5 shape with an
M6 shape that no via of that pair touches. The stage lists the open
crossings, repairs each one, and lists them again. It fails if any is left.

Each open crossing on 3.0 is the end of an M5 strap of a macro grid lying
inside an M6 core strap. The stage extends that strap along its own track to
the far edge of the M6 strap, or as far as the nearest other M5 shape allows,
wires and via pads of every net included. The strap is 120 nm wide, so the
technology LEF's spacing for that width, 72 nm, is kept on every side. It
then places the largest array of the grid's own cut pattern (read from the
grid's largest M5 to M6 array: two columns, cuts of 32 nm at a pitch of
66 nm, 11 nm of M5 enclosure) that fits the new overlap, in its middle. Where
the grid already holds an array of the same shapes it is used, otherwise a
new one is defined. No cell, signal wire or signal via changes, and no fill is
needed, since the filler cells stay and the flow adds no metal fill.

Frozen table
------------

================= ================================================================
Keep              Reason
================= ================================================================
``base_layers``   the cells, their places and the fill are those of 3.0
``layers`` M1     the fix adds shapes on M5 and V5 only, so the wires and vias
to M4             of M1 to M4 are those of 3.0
``pins``,         the pins and the outline are unchanged
``pin_order``,
``outline``
``clock_tree``    no clock cell or clock net changes
================= ================================================================

No entry is listed under except. The level's goals are 0 cells added, removed,
resized and moved, and a static drop of at most 1.5% on each rail.

Changed layers
--------------

``make mask-layers`` compares the routed DEFs of 3.0 and 3.1 shape by shape,
and ``make mask-xor`` the drawn masks of their GDS by area. Both go into the
hand-off as ``salamis_dlm_mask_layers.txt``. Only M5 and V5 may change.

======= ============== ================ =================================
Layer   Shapes added   Shapes removed   Mask
======= ============== ================ =================================
base    0              0                unchanged
M1      0              0                unchanged
V1-V4   0              0                unchanged
M2-M4   0              0                unchanged
M5      12             0                changed, 0.665 um2 added
V5      12             0                changed, 166 cuts (0.127 um2)
M6      0              0                unchanged
V6, M7  0              0                unchanged
======= ============== ================ =================================

The DEF comparison counts each added array as one V5 shape. The M5 area is
the 12 strap pieces: ten of 120 by 532 nm, and two of 133 and 85 nm.

Release 3.1 figures
-------------------

The release run release-3.1 (record "Release 3.1" in runs/) built the
level in 77 s on 3.0's routed database and judged it after 3.0. The sign-off
gave SIGNOFF FAIL on one item alone, its own goal of a drop of at most 1.5%,
at 2.59% on VSS (physical design chapter, Release 3.1). The other 28 checks
passed, and the frozen check found 0 changes in the base layers, pins, pin
order, outline, clock tree and M1 to M4.

======================================= =========================================
Figure                                  Release 3.1
======================================= =========================================
cells added, removed, resized, moved    0, 0, 0, 0
nets rerouted                           VSS alone, on M5 and V5
open crossings of M5 and M6             0, from 12
static drop, VDD and VSS                1.02%, 2.59% (3.0: 1.02%, 2.61%)
setup, hold (sign-off)                  +19.9 ps, +8.9 ps, as in 3.0
clock arrivals, insertion and skew      those of 3.0
power at full load, TT                  136.37 mW, as in 3.0
routed netlist, timing models, SDCs     byte for byte those of 3.0
abstract                                size, pins and supply pins of 3.0;
                                        M5 obstructions changed (pending)
DRC, LVS                                clean
masks changed                           M5 and V5
======================================= =========================================

The picture of the repaired region with the 12 crossings marked is
``doc/layout_tall_grid_zoom.png``, drawn by ``make picture`` at the level.
