Integration notes
=================

``salamis_dlm`` is a hard macro for the top level of the radio SoC. It is
delivered as GDS, an abstract LEF, Liberty timing views at the slow and fast
corners, the gate-level netlist, SPEF, the constraints by mode and the
clock-tree report, all written by ``make handoff`` from one routed database.

Placement and pins
------------------

The beamformer interface (``s_axis_*``) and ``core_clk`` are on the west
edge, with ``core_clk`` at its centre. The DFE interface (``m_dfe_*``) and
``dfe_clk`` are on the east edge, with ``dfe_clk`` at its centre. The frame
strobe, both resets, ``status_event`` and the test pins are on the south
edge. Pins are on M4 and M5 tracks at the die boundary.

Signal routing inside the block uses M1 to M7. A third of the M7 tracks, in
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
