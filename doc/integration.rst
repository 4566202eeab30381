Integration notes
=================

``salamis_dlm`` is a hard macro for the top level of the radio SoC. It is
delivered as GDS, an abstract LEF, the routed netlist, SPEF, Liberty timing
models by mode and corner, standalone constraints by mode and the clock-tree
report, all written by ``make handoff`` from one routed database.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database of the release run, and ``make signoff`` runs it after the sign-off
command on the same database. The views were last written from the second
routed layout (record "Second routed layout").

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
declared propagated.

Everything else stands as in the project SDC: clocks and uncertainties, case
analysis, drivers and loads, derates, port budgets and every exception with
the comment that gives its reason. The files source no other file and define
no procedure, so OpenSTA reads each one with the netlist, the SPEF and the
cell libraries alone.

Placement and pins
------------------

The beamformer interface (``s_axis_*``) and ``core_clk`` are on the west
edge, with ``core_clk`` at its centre. The DFE interface (``m_dfe_*``) and
``dfe_clk`` are on the east edge, with ``dfe_clk`` at its centre. The frame
strobe, both resets, ``status_event`` and the test pins are on the south
edge. Pins are on M4 and M5 tracks at the die boundary.

Signal routing inside the block uses M2 to M7, and M1 carries the cells' own
pins and rails. A third of the M7 tracks, in
evenly spaced bands across the block, are kept free for top-level routes that
cross the block; the LEF abstract leaves those bands open. M8 and above are
free over the block.

Power
-----

The block's supply pins are its VDD and VSS straps on M7 at about 30 um
pitch, which take about 4% of the M7 tracks. The top level must connect every
strap from M8. The static IR drop limit of 3% per rail is judged inside the
block with the supply fed only at those pins, so the top level's own drop
comes on top and must be budgeted there. The macro powers used for the
analysis are 6 mW for each 256x128 RAM, 3 mW for each 128x64 register file,
2 mW for each 64x64 register file and 2 mW for each 256x32 RAM.

Clocks and timing
-----------------

``core_clk`` and ``dfe_clk`` are asynchronous. The top level must balance
the beamformer's clock to the block's core_clk insertion, which is at most
350 ps at the slow corner and is reported per region in the clock-tree
report. The port budgets are counted from the mean clock arrival at the
block's registers.

=================================== =========================================
Interface                           Budget
=================================== =========================================
``s_axis_tdata``, ``tuser``,        input delay 0 to 400 ps of core_clk
``tvalid``, ``tlast``
``s_axis_tready``                   output delay 0 to 450 ps of core_clk
``frame_strobe``                    input delay 0 to 500 ps of core_clk
``status_event``                    output delay 0 to 450 ps of core_clk
``m_dfe_*``                         output delay 0 to 1.50 ns of dfe_clk
``scan_in``, ``scan_en``,           3.0 ns of scan_clk, shift mode only
``scan_out``
=================================== =========================================

Inputs are characterized with a BUFx4_ASAP7_75t_R driver and outputs with a
5 fF load.

Resets and test
---------------

Both resets are asynchronous and active low, with the minimum lengths of the
interface chapter. They may be asserted in any order and at any time. In
scan shift ``test_mode`` must be 1, which selects ``scan_clk`` at both clock
roots, opens every regional clock gate and hands both reset outputs to the
reset pins. Chain 7 holds the dfe_clk flip-flops.

Status
------

``status_event`` gives one-cycle pulses for discarded beats, aborted packets
and dropped symbols. The SoC's status logic is expected to count them.
