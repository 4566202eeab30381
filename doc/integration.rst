Integration notes
=================

``salamis_dlm`` is a hard macro for the top level of the radio SoC. It is
delivered as GDS, an abstract LEF, the routed netlist, SPEF, Liberty timing
models by mode and corner, standalone constraints by mode and the clock-tree
report, all written by ``make handoff`` from one routed database.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database, and ``make signoff`` runs it after the sign-off command on the same
database. The views of release 1.0 were written by the release run,
release-1.0, from commit 3f75dc4 (record "Release 1.0" in runs/).

=============================== ==============================================
File                            Content
=============================== ==============================================
``salamis_dlm.gds``             the routed layout merged with the cells'
                                layouts; the 20 macros are empty cells
``salamis_dlm.lef``             abstract: outline, signal pins, VDD and VSS
                                pins on M7, obstructions by layer, with the
                                M7 bands open
``salamis_dlm.v``               the routed netlist, fill and tap cells
                                included
``salamis_dlm.spef``            parasitics extracted from the routed layout
``salamis_dlm_MODE_CORNER.lib`` a timing model for each mode and corner listed
                                under Timing models
``salamis_dlm_func.sdc``        standalone constraints of func mode
``salamis_dlm_shift.sdc``       standalone constraints of shift mode
``salamis_dlm_clock_tree.rpt``  insertion and skew by region at every mode
                                and corner, as printed by
                                ``make clock-report``
``salamis_dlm_clock_tree.tsv``  the same measurements, one row for each
                                mode, corner, clock and region
=============================== ==============================================

The parasitics are extracted once, with the kit's via resistances on the cut
layers as in the sign-off extraction, and every timing model and SDC is timed
on that SPEF after it is read back. The timer does not use wires extracted in
the same session until they are read from a SPEF.

The abstract is written without the block's M7 routing obstructions, which
only kept its own routes out of the bands left to the top level.
``make check-lef`` fails if an M7 obstruction or pin shape of the abstract
lies inside a band, or if the VDD or VSS pin has no shape on M7.

Timing models
~~~~~~~~~~~~~

=============================== ============ ==========
Model                           Mode         Corner
=============================== ============ ==========
``salamis_dlm_func_ss.lib``     func         SS
``salamis_dlm_func_tt.lib``     func         TT
``salamis_dlm_func_ff.lib``     func         FF
``salamis_dlm_shift_ss.lib``    shift        SS
``salamis_dlm_shift_ff.lib``    shift        FF
=============================== ============ ==========

Each library is named as its file and holds the one cell ``salamis_dlm``.
There is no shift model at TT, because shift mode is judged at SS and FF
only. Each model is written in a session of its own with only its corner's
libraries loaded, because with several corners loaded the fast model got the
slow clock-to-output. The macros have typical views only, which stand in at
every corner with the SDC's 10% derate.

The models are timed with their mode's standalone SDC less its
``set_driving_cell`` line, because the clock port's driving cell would
otherwise count into every arc. They leave out the exceptions that end at the
asynchronous clears and at the other clock (the reset and crossing bounds),
which lie inside the block.

Constraints
~~~~~~~~~~~

``salamis_dlm_func.sdc`` and ``salamis_dlm_shift.sdc`` are the project's
constraint files of the two modes, in ps and fF, made readable without the
sign-off procedures. In the project every port delay counts from the mean
clock arrival at the block's registers through ``at_mean_arrival``. In the
hand-off SDCs each such delay names its clock and a reference pin instead
(``-clock core_clk -reference_pin [get_pins {...}]``). The pin is the clock
pin of the register nearest the mean arrival at every corner of the mode (SS,
TT and FF in func, SS and FF in shift), as the timer finds it on the hand-off
netlist and SPEF. ``make handoff`` prints the pins it chose. Each clock is
declared propagated. In release 1.0 the reference registers are
``u_ifft_front.u_stage1.active$_DFF_P_`` for ``core_clk``,
``u_dfe_tx.tdata[51]$_DFF_P_`` for ``dfe_clk`` and
``u_config.lead_q[1]$_DFFE_PP_`` for ``scan_clk``.

Everything else stands as in the project SDC: clocks and uncertainties, case
analysis, drivers and loads, derates, port budgets and every exception with
the comment that gives its reason. The files source no other file and define
no procedure, so OpenSTA reads each one with the netlist, the SPEF and the
cell libraries alone.

Placement and pins
------------------

The die is 239.436 x 172.260 um. Pins are 24 nm wide at the die boundary, on
M4 on the west and east edges and on M5 on the south edge. The north edge has
no pin.

=============================================== ======= ===== ============================
Ports                                           Edge    Layer Place
=============================================== ======= ===== ============================
``core_clk``                                    west    M4    middle of the edge
``s_axis_tdata``, ``tuser``, ``tvalid``,         west    M4    spread along the edge
``tlast``, ``tready`` (43)
``dfe_clk``                                     east    M4    middle of the edge
``m_dfe_tdata``, ``tuser``, ``tvalid``,          east    M4    spread along the edge
``tlast`` (74)
``scan_clk``                                    south   M5    x = 15.516 um
``frame_strobe``, ``core_rst_n``,               south   M5    spread along the edge
``dfe_rst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``, ``status_event``
(24)
=============================================== ======= ===== ============================

Signal routing inside the block uses M2 to M7, and M1 carries the cells' own
pins and rails. Eight bands of M7, each 10 um wide, from x = 30 k to
30 k + 10 um for k = 0 to 7, hold no wire or obstruction of the block and are
left to top-level routes that cross it (a third of the M7 tracks). The
abstract leaves them open. M8 and above are free over the block.

Power
-----

The block's supply pins are its VDD and VSS straps on M7, 0.544 um wide and
running the full height of the core: in each 30 um step one VDD strap 15 um
and one VSS strap 25 um after the start of the band. They take about 4% of
the M7 tracks. The top level must connect every strap from M8.

The static IR drop limit of 3% per rail is judged inside the block with the
supply fed only at those pins: 1.94% on VDD and 1.69% on VSS in the release
run, both at the south register files. The top level's own drop comes on top
and must be budgeted there. The macro powers of that analysis are the
requirements' figures: 6 mW for each 256x128 RAM, 3 mW for each 128x64
register file, 2 mW for each 64x64 register file and 2 mW for each 256x32 RAM,
79 mW in all.

=================================== ============ ===============================
Figure (release run, TT)            Power        Rests on
=================================== ============ ===============================
full load, standard cells           22.90 mW     the workload run's downlink
                                                 burst, 716.85 Msps
idle, standard cells                1.03 mW      the uplink run's window with
                                                 every region stopped
full load, all                      182.8 mW     the standard cells and the
                                                 macros' typical-only views
                                                 (159.9 mW), an estimate
=================================== ============ ===============================

Clocks and timing
-----------------

``core_clk`` and ``dfe_clk`` are asynchronous, and ``scan_clk`` runs in
shift mode alone. The top level must balance the beamformer's clock to the
block's ``core_clk`` arrival. The port budgets count from the mean clock
arrival at the block's registers, which is this (sign-off timer, late and
early averaged):

=================== ======= ========= ========= =========
Clock               Mode    SS        TT        FF
=================== ======= ========= ========= =========
``core_clk``        func    258.5 ps  199.0 ps  167.2 ps
``dfe_clk``         func    184.3 ps  137.8 ps  112.0 ps
``scan_clk``        shift   289.0 ps  222.8 ps  187.6 ps
=================== ======= ========= ========= =========

The latest arrivals, late derate included, by region and corner are in the
clock-tree report and in the physical chapter (Clock plan). At most they are
307.4 ps for ``core_clk``, 199.6 ps for ``dfe_clk`` and 339.8 ps for
``scan_clk``, all at SS, with a skew of at most 37.7 ps.

=================================== ========= =========================================
Interface                           Mode      Budget
=================================== ========= =========================================
``s_axis_tdata``, ``tuser``,        func      input delay 0 to 400 ps of core_clk
``tvalid``, ``tlast``
``s_axis_tready``                   func      output delay 0 to 450 ps of core_clk
``frame_strobe``                    func      input delay 0 to 500 ps of core_clk
``status_event``                    func      output delay 0 to 450 ps of core_clk
``m_dfe_*``                         func      output delay 0 to 1.50 ns of dfe_clk
``core_rst_n``, ``dfe_rst_n``       func      input delay 0 to 100 ps of their own clock
``scan_in``, ``scan_en``            shift     input delay 0 to 3.0 ns of scan_clk
``scan_out``                        shift     output delay 0 to 3.0 ns of scan_clk
every other port                    shift     0 to 3.0 ns of scan_clk
=================================== ========= =========================================

Inputs are characterized with a BUFx4_ASAP7_75t_R driver and outputs with a
5 fF load. Paths through a macro are estimates, because the macros' timing
views are typical only and stand in at every corner with a 10% derate.

Resets and test
---------------

Both resets are asynchronous and active low, asserted at any time and in any
order, and released through the synchronizer of their own domain.

=============== ===================== =====================================
Reset           Minimum length        In the other clock
=============== ===================== =====================================
``core_rst_n``  16 core_clk cycles    6 dfe_clk cycles at 358.4 MHz
``dfe_rst_n``   8 dfe_clk cycles      23 core_clk cycles at 1.0 GHz
=============== ===================== =====================================

A reset of either domain also flushes the output FIFO through a handshake of
its own, so the other clock must run, but the other reset pin need not be
asserted. In scan shift ``test_mode`` must be 1, which selects ``scan_clk`` at
both clock roots, opens every regional clock gate and hands both reset
outputs to the reset pins. There are eight chains, from ``scan_in[k]`` to
``scan_out[k]``: chains 0 to 6 hold 1,097 or 1,098 core_clk flip-flops each,
and chain 7 the 98 dfe_clk flip-flops. Chain 6 inverts, because the ASAP7
scan flip-flop has only an inverted output. ``scan_en`` is 1 for shift and 0
for capture, and is 0 with ``test_mode`` 0 in functional operation.

Status
------

``status_event`` gives one-cycle pulses for discarded beats, aborted packets
and dropped symbols. The SoC's status logic is expected to count them.

Release 1.1
-----------

Release 1.1 adds CONJUGATE, bit 5 of CARRIER_CONTROL (interface chapter,
section Conjugation), as an ECO on the routed database of release 1.0 (ECO
chapter). Its views have the file names above and are written by ``make
signoff`` into ``build/eco/handoff/`` from the ECO's routed database. The top
level changes the following:

============================ ===================================================
Item                         Change for release 1.1
============================ ===================================================
pins, outline, M7 bands      none: the pins, their order and the outline are
                             those of release 1.0, and the abstract keeps the
                             M7 bands open
views                        replaced by those of release 1.1: GDS, LEF, routed
                             netlist, SPEF, timing models, SDCs and clock-tree
                             report
scan chains                  none: the new flip-flops stay off the chains, so
                             every chain keeps its length and polarity
configuration software       bit 5 of CARRIER_CONTROL, written as 0 until now,
                             must be 1 only for a carrier whose band inverts
                             the spectrum; bits 3, 6 and 7 are still ignored
============================ ===================================================

The scan shift script traced and shifted these chains on the ECO's routed
netlist:

===== ========= ========== ======= ===========================================
Chain Length    Inverts    Clock   First and last flip-flop
===== ========= ========== ======= ===========================================
0     1,098     no         core    ``u_ifft_front.u_delay_line1.hold_low[1]``,
                                   ``u_map_writer.holding_data[125]``
1     1,098     no         core    ``u_ifft_front.u_delay_line1.read_word[31]``,
                                   ``u_map_writer.holding_data[110]``
2     1,098     no         core    ``u_ifft_front.u_delay_line2.read_word[4]``,
                                   ``u_map_writer.holding_data[212]``
3     1,098     no         core    ``u_ifft_front.u_delay_line2.read_word[2]``,
                                   ``u_map_writer.holding_data[232]``
4     1,098     no         core    ``u_ifft_front.u_delay_line4.read_word[4]``,
                                   ``u_cp_buffer.holding_word[18]``
5     1,098     no         core    ``u_ifft_back.u_delay_line5.read_word[45]``,
                                   ``u_cp_buffer.holding_word[59]``
6     1,097     yes        core    ``u_out_fifo.entry[5][47]``,
                                   ``u_out_fifo.entry[3][29]``
7     98        no         dfe     ``u_dfe_tx.tdata[41]``,
                                   ``u_out_fifo.u_write_pointer_sync.stage_2[1]``
===== ========= ========== ======= ===========================================

The eleven new flip-flops and the logic that only they control are not
reached by scan, as the ECO chapter lists, so the top level's fault coverage
of the block falls by their faults.

The views of release 1.1 come from the release run of 1.1, release-1.1, from
commit 8eb5cfa (record "Release 1.1" in runs/). Clock arrivals, skew, the
port budgets and the supply figures are those of release 1.0 to within
0.3 ps and 0.1 mW. The ``core_clk`` reference register of the standalone
func SDC is ``u_ifft_front.u_stage1.out_first$_DFF_P_`` in place of
``u_ifft_front.u_stage1.active$_DFF_P_``, because the new sinks moved the
mean arrival that picks it. The ``dfe_clk`` and ``scan_clk`` references are
unchanged.

Release 1.2
-----------

Release 1.2 adds 24 clusters of spare cells and puts the eleven registers of
release 1.1 on the scan chains, on the routed database of release 1.1 (ECO
chapter, Release 1.2). The function, the pins, their order, the outline and
the M7 bands are unchanged. Its views have the file names above and are
written by ``make signoff`` into ``build/spares/handoff/``, with one more
file, the spare list ``salamis_dlm_spares.txt``:

============== ==================================================================
Column         Content
============== ==================================================================
instance       ``spare_cNN_ROLE``, such as ``spare_c07_xor``
master         the kit's RVT cell
x_um, y_um     the cell's origin (lower left) in um
orientation    N or FS, as the row gives it
cluster        ``spare_cNN``
tie_nets       the tie nets on its inputs, or the net that a tie cell drives
============== ==================================================================

The top level changes the following:

============================ ===================================================
Item                         Change for release 1.2
============================ ===================================================
views                        replaced by those of release 1.2, and the spare
                             list added
scan chains                  chains 0 to 4 are longer by one to three
                             flip-flops, and chains 0, 1 and 2 change polarity;
                             see the table below
test patterns                regenerated for the new chains; the spare cells'
                             faults are untestable and are left out of the
                             fault list
configuration software       none
============================ ===================================================

The scan shift script traced and shifted these chains on the routed netlist
of release 1.2:

===== ========= ========== ======= ===========================================
Chain Length    Inverts    Clock   First and last flip-flop
===== ========= ========== ======= ===========================================
0     1,101     yes        core    ``u_ifft_front.u_delay_line1.hold_low[1]``,
                                   ``u_map_writer.holding_data[125]``
1     1,101     yes        core    ``u_ifft_front.u_delay_line1.read_word[31]``,
                                   ``u_map_writer.holding_data[110]``
2     1,099     yes        core    ``u_ifft_front.u_delay_line2.read_word[4]``,
                                   ``u_map_writer.holding_data[212]``
3     1,100     no         core    ``u_ifft_front.u_delay_line2.read_word[2]``,
                                   ``u_map_writer.holding_data[232]``
4     1,100     no         core    ``u_ifft_front.u_delay_line4.read_word[4]``,
                                   ``u_cp_buffer.holding_word[18]``
5     1,098     no         core    ``u_ifft_back.u_delay_line5.read_word[45]``,
                                   ``u_cp_buffer.holding_word[59]``
6     1,097     yes        core    ``u_out_fifo.entry[5][47]``,
                                   ``u_out_fifo.entry[3][29]``
7     98        no         dfe     ``u_dfe_tx.tdata[41]``,
                                   ``u_out_fifo.u_write_pointer_sync.stage_2[1]``
===== ========= ========== ======= ===========================================

The first and last flip-flop of every chain are those of release 1.1, since
each new register went between two flip-flops of a chain.

The views of release 1.2 come from the release run of 1.2, release-1.2, from
commit 1eef066 (record "Release 1.2" in runs/). Clock arrivals, skew and the
supply figures are those of release 1.1 to within 0.3 ps and 0.01 mW, and
the reference registers of the standalone SDCs are unchanged. The worst hold
at FF is +10.3 ps, on a scan input inside the block. The hold at the
block's outputs is that of release 1.1 to 2 ps.

Release 1.3
-----------

Release 1.3 is a fix in the metal and via layers alone, made with spare
cells of release 1.2 (ECO chapter, Release 1.3). A configuration write to an
address that holds no register (any but 0x00 to 0x05, 0x10 to 0x15, 0x20 and
0x21) is now aborted and raises ``status_event[1]`` one cycle after its
decision, as every other aborted packet does (interface chapter,
Configuration registers). Nothing else changes at the ports or in the
registers. The pins, their order, the outline, the M7 bands, the cells and
their places are those of 1.2. Its views have the file names above and are
written by ``make signoff`` into ``build/address/handoff/``, with the spare
list and a list of the layers whose masks change,
``salamis_dlm_mask_layers.txt``.

============================ ===================================================
Item                         Change for release 1.3
============================ ===================================================
views                        replaced by those of release 1.3
``status_event[1]``          also pulses for a configuration write to an unused
                             address, and twice, one cycle apart, for such a
                             header that cuts a symbol or a table load short
masks                        M2 to M7 and V1 to V6 change; the base layers and
                             M1 are those of 1.2
scan chains                  unchanged: the lengths and polarity of the 1.2
                             table above
test patterns                those of 1.2 stay valid for the chains; the eight
                             used spares' faults are now reachable by scan
configuration software       a write to an unused address now counts as an
                             aborted packet
============================ ===================================================

The spare list of 1.3 has two more columns: ``cluster_state`` (``partial`` for
a cluster with a used gate, otherwise ``whole``) and ``use``, the gate's
function in the fix or ``-``. Eight gates are used, six in ``spare_c13`` and
two in ``spare_c14``; the other 22 clusters are whole. ``spare_c13`` keeps its
two inverters, XOR2, AOI22, buffer and two flip-flops, and ``spare_c14``
everything but its two NAND2, for a later fix near the parser.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz grade: the function of release 1.3 with
``core_clk`` at 909 ps, laid out anew from its own synthesis (physical design
chapter, Release 2.0 at 909 ps). It drops into the place of releases 1.0 to
1.3: the outline, every pin's shape, layer and place, the pin order and the
M7 bands are those of release 1.0, which the frozen check, the floorplan
check and the LEF check (against the abstract of 1.3) confirm. The top level
changes the following:

============================ ===================================================
Item                         Change for release 2.0
============================ ===================================================
views                        replaced by those of release 2.0, with the file
                             names above, from ``build/fast/spares/handoff/``;
                             the timing models and standalone SDCs are timed
                             at 909 ps
``core_clk``                 909 ps, 30 ps setup and 10 ps hold uncertainty;
                             ``dfe_clk`` and ``scan_clk`` as before
port budgets                 unchanged in absolute time, so the top level's
                             share of each core port path is unchanged
scan chains                  new chains, see the table below
spares                       a new spare list, 24 clusters of 15 cells at new
                             places, none used
test patterns                regenerated for the new netlist and chains
configuration software       DOWNLINK_LENGTH and START_LEAD, see below
============================ ===================================================

The scan shift script traced and shifted these chains on the routed netlist
of release 2.0. No chain inverts.

===== ========= ======= =================================================
Chain Length    Clock   First and last flip-flop
===== ========= ======= =================================================
0     1,100     core    ``u_ifft_front.u_delay_line1.hold_low[9]``,
                        ``u_map_writer.holding_data[124]``
1     1,100     core    ``u_ifft_front.u_delay_line1.read_word[29]``,
                        ``u_map_writer.holding_data[222]``
2     1,100     core    ``u_ifft_front.u_delay_line2.read_word[8]``,
                        ``u_map_writer.holding_data[232]``
3     1,100     core    ``u_ifft_front.u_delay_line2.read_word[2]``,
                        ``u_map_writer.holding_data[248]``
4     1,100     core    ``u_ifft_front.u_delay_line2.read_word[16]``,
                        ``u_cp_buffer.holding_word[80]``
5     1,100     core    ``u_ifft_front.u_delay_line4.read_word[5]``,
                        ``u_cp_buffer.holding_word[107]``
6     1,096     core    ``u_out_fifo.entry[6][64]``,
                        ``u_out_fifo.entry[1][38]``
7     98        dfe     ``u_dfe_tx.tdata[41]``,
                        ``u_out_fifo.read_gray[0]``
===== ========= ======= =================================================

The eleven conjugate registers of release 1.1 are on the chains as every
other flip-flop is, and the 48 spare flip-flops are on none. The spare list
has the columns of release 1.2.

The views of release 2.0 come from the release run of 2.0, release-2.0, from
commit f1251d5 (record "Release 2.0" in runs/). Its timing models are timed
at 909 ps with the grade's standalone SDCs, and the block's clock arrives at
its registers 271.4 to 299.6 ps after the pin at SS (physical design
chapter, Release 2.0 at 909 ps).

Configuration of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs ``core_clk`` at 909 ps (1.1 GHz) with the function of
release 1.3. Two registers are set differently from releases 1.0 to 1.3,
because they count core_clk cycles or depend on them. Every other register
is set as in release 1.3.

================= ============================ ===================================
Register          Releases 1.0 to 1.3          Release 2.0
================= ============================ ===================================
DOWNLINK_LENGTH   downlink subframe / 1,024 ns downlink subframe / 930.816 ns,
                                               rounded up
START_LEAD        the window below for the     the window below for the smallest
                  smallest FFT size in use     FFT size in use
================= ============================ ===================================

========== ===================== =====================
FFT size   Releases 1.0 to 1.3   Release 2.0
========== ===================== =====================
2,048      666 to 1,491          395 to 1,354
1,024      350 to 756            213 to 687
512        192 to 389            122 to 353
256        112 to 206            76 to 187
128        73 to 114             53 to 103
========== ===================== =====================

These windows hold at the nominal dfe_clk (358.4 MHz). A value from 666 to
756 serves both 2,048 and 1,024 points at 1.0 GHz, and one from 395 to 687 at
909 ps. Releases 1.0 to 1.3 first gave 761 as the top at 1,024 points, and a
lead from 758 up can drop symbols there. A lead chosen for 1.0 GHz above 687,
and the reset value of 1,024, lie outside the 1,024-point window of release
2.0, where symbols can then be dropped.

Release 2.1
-----------

Release 2.1 is release 2.0 with gated macro clocks and clock gates from
synthesis, at the same 909 ps, with the function of release 1.3 cycle for
cycle at the ports (physical design chapter, Release 2.1 with gated macro
clocks). It drops into the place of release 2.0: outline, pins, pin order and
M7 bands are those of release 1.0, which the frozen check, the floorplan check
and the LEF check (against the abstract of 2.0) confirm, and the
configuration of release 2.0 holds unchanged, the start lead windows
included. Nothing changes at the pins. The top level changes the following:

============================ ===================================================
Item                         Change for release 2.1
============================ ===================================================
views                        replaced by those of release 2.1, with the file
                             names above, from ``build/fast_lp/spares/handoff/``;
                             the timing models and standalone SDCs are timed
                             at 909 ps as for 2.0
clock arrival                later by 10 to 30 ps at every region (latest
                             312.7 ps at SS in func mode, 345.4 ps in shift
                             mode), which the timing models carry
scan chains                  new chains, see the table below; every gate passes
                             its clock while ``test_mode`` is high
spares                       a new spare list, 22 clusters of 15 cells, none
                             used
test patterns                regenerated for the new netlist and chains
power                        about 136 mW at full load at TT, against 200.5 mW
                             for 2.0 (an estimate, see below)
============================ ===================================================

The scan shift script traced and shifted these chains on the routed netlist
of release 2.1. No chain inverts.

===== ========= ======= =================================================
Chain Length    Clock   First and last flip-flop
===== ========= ======= =================================================
0     1,100     core    ``u_ifft_front.bank1_select[1]``,
                        ``u_map_writer.holding_data[120]``
1     1,100     core    ``u_ifft_front.u_delay_line1.read_word[56]``,
                        ``u_map_writer.holding_data[116]``
2     1,100     core    ``u_ifft_back.stage[6].register_delay.u_delay.line[525]``,
                        ``u_map_writer.holding_data[248]``
3     1,100     core    ``u_ifft_front.u_delay_line2.hold_high[31]``,
                        ``u_map_writer.holding_data[250]``
4     1,100     core    ``u_ifft_front.u_delay_line3.address[2]``,
                        ``u_cp_buffer.holding_word[14]``
5     1,100     core    ``u_ifft_front.u_delay_line4.read_word[2]``,
                        ``u_cp_buffer.holding_word[100]``
6     1,096     core    ``u_out_fifo.entry[4][15]``,
                        ``u_out_fifo.entry[15][60]``
7     98        dfe     ``u_dfe_tx.tdata[13]``,
                        ``u_out_fifo.u_write_pointer_sync.stage_2[0]``
===== ========= ======= =================================================

The views of release 2.1 come from the release run of 2.1, release-2.1, from
commit 5cc12f5 (record "Release 2.1" in runs/).

The power figure comes from the sign-off command's power check on the
workload's downlink burst at TT, with the requirements' per-macro figures for
1.1 GHz added to each macro. The macro views are abstract and typical only:
they charge one energy for each clock edge at every clock pin, whatever the
macro does in that cycle, and nothing for a closed gate. The 62.6 mW saved on
the macros is therefore an estimate of the clock-edge power that the gates
remove, and the top level's power budget should carry it as such until
characterised macro views replace these.

Release 3.0
-----------

Release 3.0 is release 2.1 in a tall outline, for a slot whose height is 1.4
times its width: the same function at the ports cycle for cycle, the same
909 ps, clocks, modes, port names and port budgets (physical design chapter,
Release 3.0 in a tall outline). It does not drop into the place of 1.0 to
2.1. The top level takes a new abstract:

============================ ===================================================
Item                         Release 3.0
============================ ===================================================
outline                      172.044 x 239.760 um (41,249 um2), core
                             167.724 x 235.440 um at 2.16 um from the die edge
pins                         every pin on its edge of 1.0 and in the same
                             order along it, at new places (table below); the
                             same names, directions and layers (M4 on the west
                             and east edges, M5 on the south edge)
M7                           six open bands of 10 um at x = 0, 30, 60, 90, 120
                             and 150 um from the west edge, full height, for
                             routes over the block; the VDD and VSS straps on
                             M7 between them are the supply pins
views                        from ``build/tall/spares/handoff/``, with the file
                             names of 2.1; timing models and standalone SDCs
                             at 909 ps as for 2.1
clock arrival                at SS 245.9 to 303.6 ps in func mode and up to
                             342.5 ps in shift mode (2.1: 312.7 and 345.4 ps),
                             which the timing models carry
scan chains                  new chains, see the table below
spares                       a new spare list, 25 clusters of 15 cells, none
                             used
power                        136.4 mW at full load at TT, as 2.1 (an
                             estimate, see below)
============================ ===================================================

========== ===== ======================================== ========================
Edge       Pins  Span                                     Clock pin
========== ===== ======================================== ========================
west       44    72.000 to 119.880 um from the south      ``core_clk`` at
                 edge, in 1.0's order from the south      119.880 um, the
                                                          northernmost
east       75    90.240 to 119.880 um from the south      ``dfe_clk`` at
                 edge                                     119.880 um, the
                                                          northernmost
south      25    3.360 to 75.840 um from the west edge,   ``scan_clk`` at
                 in the south-west corner and the two     11.000 um, tenth from
                 gaps between the south band's groups     the west
========== ===== ======================================== ========================

The abstract (``salamis_dlm.lef``) gives every pin's exact shape. The LEF
check compares its names, directions, layers, edges and order with the
abstract of 2.1, and the frozen check compares the edges and order with the
routed layout of 1.0.

The scan shift script traced and shifted these chains on the routed netlist
of release 3.0. No chain inverts.

===== ========= ======= =================================================
Chain Length    Clock   First and last flip-flop
===== ========= ======= =================================================
0     1,100     core    ``u_ifft_back.stage[6].register_delay.u_delay.line[561]``,
                        ``u_map_writer.holding_data[100]``
1     1,100     core    ``u_ifft_back.stage[6].register_delay.u_delay.line[343]``,
                        ``u_map_writer.holding_data[123]``
2     1,100     core    ``u_ifft_back.u_delay_line5.read_word[2]``,
                        ``u_map_writer.holding_data[119]``
3     1,100     core    ``u_ifft_back.u_delay_line5.read_word[4]``,
                        ``u_map_writer.holding_data[254]``
4     1,100     core    ``u_cp_buffer.holding_address[3]``,
                        ``u_map_writer.holding_address[2]``
5     1,100     core    ``u_cp_buffer.write_data[14]``,
                        ``u_ifft_front.u_delay_line1.address[6]``
6     1,096     core    ``u_out_fifo.entry[8][5]``,
                        ``u_ifft_front.u_delay_line1.read_word[13]``
7     98        dfe     ``u_dfe_tx.tdata[13]``,
                        ``u_out_fifo.read_pointer[1]``
===== ========= ======= =================================================

The views of release 3.0 come from the release run of 3.0, release-3.0, from
commit d318fd8 (record "Release 3.0" in runs/). The power figure rests on
the same abstract, typical-only macro views as that of 2.1 (see above), and
the top level's power budget should carry it as an estimate.

Release 3.1
-----------

Release 3.1 is release 3.0 with 12 M5 to M6 via arrays added to the VSS grid
under the IFFT front's lower row of register files, and 12 M5 straps of the
macro grids extended over the M6 strap that they end on (physical design
chapter, Release 3.1). The function, netlist, pins, outline, M7 bands,
supply pins, clock tree and scan chains are those of 3.0, and the routed
netlist is byte for byte that of 3.0. The top level takes the new GDS in
place of 3.0's:

============================ ===================================================
View                         Release 3.1 against 3.0
============================ ===================================================
GDS                          new; its masks differ from 3.0's on M5 and V5
                             alone (``make mask-xor``)
LEF                          the same size, pins, pin shapes and supply pins
                             (``make check-lef`` against 3.0's abstract); its
                             M5 obstructions differ near the 12 crossings (17
                             rectangles of 3.0's replaced by 18), which a top
                             level that routes over the block only in the open
                             M7 bands does not see
netlist                      byte for byte that of 3.0
timing models, SDCs          byte for byte those of 3.0; the parasitics
                             of 19 nets beside the new M5 pieces change by at
                             most 0.012 fF, below the models' resolution
clock-tree report            every arrival, insertion and skew of 3.0; seven
                             gate enable slacks differ by 0.1 ps
spare list                   that of 3.0, none used
============================ ===================================================

The views come from ``build/tall/grid/handoff/`` with the file names of 3.0,
from the release run release-3.1 (record "Release 3.1" in runs/).
