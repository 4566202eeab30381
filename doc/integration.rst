Integration notes
=================

``salamis_dlm`` is a hard macro for the top level of the radio SoC. It is
delivered as GDS, an abstract LEF, Liberty timing views at the slow and fast
corners, the gate-level netlist, SPEF, the constraints by mode and the
clock-tree report, all written by ``make handoff`` from one routed database.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. Each Liberty view
is written in a session that has only its own corner loaded, so no view
carries another corner's delays. The views were last written from the second
routed layout (record "Second routed layout").

=============================== ==============================================
File                            Content
=============================== ==============================================
``salamis_dlm.gds``             the routed layout merged with the cells'
                                layouts; the 20 macros are empty cells
``salamis_dlm.lef``             abstract: outline, pins, obstructions by layer
``salamis_dlm_slow.lib``,       timing views at SS, TT and FF, from the
``salamis_dlm_typical.lib``,    extracted wires
``salamis_dlm_fast.lib``
``salamis_dlm.v``               the routed netlist
``salamis_dlm.spef``            parasitics extracted from the routed layout
``salamis_dlm.sdc``             the func constraints as the views were timed
``salamis_dlm_clock_tree.rpt``  insertion and skew of ``core_clk`` and
                                ``dfe_clk`` at the slow corner
=============================== ==============================================

The timing views are written from the func SDC without its driving cells.
They leave out the exceptions that end at the asynchronous clears and at the
other clock (the reset and crossing bounds), which lie inside the block.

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
