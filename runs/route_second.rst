Second routed layout
====================

The second pass took the placement of ``TWIDDLE_MULTIPLIERS`` = 4 through the
clock-tree, routing and ECO stages again, with a fix for each miss of the
first routed layout (record "First routed layout"). The placement stages ran
unchanged. Figures are at the slow corner unless a corner is named.

Router violations at the register-file pins
-------------------------------------------

The fakeregfile_128x64 pins are 24 nm stubs on M4 at the macro's west edge
(east edge in FN). The macro's own M4 supply stripes, 96 nm wide, start 48 nm
from that edge, so they end 24 nm inside each pin, and a third of the pins
lie level with a stripe end. The macro's M4 obstruction starts only at
100 nm, which leaves the pins open to vias from M5. Where an M5 track crosses
a pin, the router drops a via onto it, and the via's 46 nm landing on M4
reaches 5 to 11 nm past the pin towards the stripe end. That breaks the
end-of-line and wide-metal spacing to the stripe:

::

    violation type: Corner Spacing
        srcs: net:_08686_ net:VDD
        bbox = (52.0500, 4.5360) - (52.0690, 4.5600) on Layer M4

The pins are on M4 tracks in y, so the cause is the macro's x against the M5
track grid (48 nm pitch, 12 nm offset). The first layout had an M5 track 6 to
10 nm inside the pins of ``u_delay1_0``, ``u_delay1_1`` and ``u_delay3``,
which held most of the 1,382 violations. The fakeregfile_64x64 stripes start
at 96 nm and the RAMs' M4 obstruction covers their pins, so neither showed
the fault.

A trial with eight fakeregfile_128x64 in facing pairs, 1,168 buffers on
their pins, placement and both routers (about 10 s a run) reproduced it and
judged the cures. Snapping the macros so that a track runs along the pins'
outer edge, or outside them, was not enough: the router then sometimes
placed a via on the track inside the macro and patched M4 towards the
stripes. An M5 obstruction from the pins' inner edge to 12 nm past the
stripe ends keeps every via off that strip, so each pin is entered along M4
from outside or by a via at its outer edge.

=================================== ======== ======================= ==============
Nearest M5 track to the pin         Macros   Violations, no strip    With the strip
=================================== ======== ======================= ==============
inside the pin, 2 to 12 nm in       8        349 to 590 each         0 (7 macros)
on the pin's outer edge             2        39 and 42               0 (2 macros)
outside the pin, 2 to 24 nm         32       0 to 129, 9 with any    0 (20 macros)
past the pin's inner edge           6        0 to 115, 1 with any    0 (3 macros)
=================================== ======== ======================= ==============

The routing stage now puts such a strip at the pin edge of every macro,
from the masters' pin and supply shapes: 36 nm wide at the RAMs and the
128x64 register files and 84 nm at the 64x64 ones. The macros keep their
places, so the placement stages are unchanged.

Parasitics
----------

The 37 nets without full parasitics were exactly the nets whose names
equalled the name of an instance: the eight trunk and branch nets, which
carry the double-width rule, and the 29 ``macro_clock_N`` nets, all named
after their drivers. In the SPEF a pin such as ``core_clock_centre:Y`` can then be
read as a node of the net, so the driver pin stayed unannotated. The clock-tree
stage now names every such net with an ``_out`` suffix.

The double-width rule was not kept by the router either:

::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 keep the least
    width and are written as taper, without the rule's spacing, since the cuts
    under them have to be as wide as the metal, or the layer's table of
    widths lacks theirs.

The width tables of M4 to M7 allow 24 or 32 nm and then 120 or 160 nm, with
no double width. The rule now doubles the spacing only, and of the trunk's
wire 1 um near the pins is written as taper.

The route and ECO stages also timed no extracted wire before: the router's
extraction reaches the timer only through a SPEF, so the timing after
``extract_parasitics`` was that of the global routes or of no wires at all.
Both stages now write the SPEF and read it back.

Electrical and shift-mode timing
--------------------------------

The select inverter of each clock mux is now placed beside the mux. Every
switching port gets a BUFx3 at its pin in the clock-tree stage (50 inputs
and 86 outputs), so no port meets the reset AND gates or other logic
straight.

``scan_clk`` is no clock in the func SDC, so the port buffering took it for a
data input at first. Its BUFx3 at the south pin then drove the wires to both
clock muxes, and the clock report of that layout measured 487 ps of
insertion and 91 ps of skew for ``scan_clk`` at the slow corner, against 350
and 80. The clock-tree stage now holds ``scan_clk`` out of the port
buffering, as the first layout had it, and the layout was routed again.

Hold and removal are repaired in shift mode as well, with the shift SDC
timed at both corners in the same session, after each func repair in the
clock-tree and routing stages and in the ECO round. A hold margin of 10 ps in
shift mode asked for 6,342 buffers on the scan paths at the clock-tree stage,
so shift mode is repaired to 0 (``SHIFT_HOLD_MARGIN``), which took 2,719 there
and 650 after global routing.

Before and after
----------------

=================================== ============== ===============
Figure                              First layout   Second layout
=================================== ============== ===============
router violations                   1,382          0
shorted nets at extraction          103            0
setup after global-route repair     +33.86 ps      +17.90 ps
hold after global-route repair      +10.02 ps      +10.13 ps
setup on extracted wires            not timed      +25.04 ps
hold on extracted wires, both modes not timed      +10.00 ps
hold buffers, tree stage            2,560          201 func, 2,719 shift
port buffers                        0              136
cells, fill and taps left out       not recorded   42,744
design area                         not recorded   21,272 um2 (54%)
=================================== ============== ===============

The setup margin after global routing fell by 16 ps, mostly from the port
buffers on the input and output paths and the shift-mode hold buffers. The
ECO stage found setup, hold and the electrical limits met on the extracted
wires, so it made no round.

Sign-off
--------

``make signoff-timing`` first ran on a layout whose ``scan_clk`` still had a
port buffer: slack, electrical and clocks passed but for the stale pending
rows. The
whole ``make signoff`` then ran once on the final layout, in 970 s (excerpt
in ``runs/route_second_signoff.txt``). Routing, LVS, DRC, parasitics, slack
in both modes at all three corners, clocks and power passed. The name clash
is gone, so the final netlist reached the gate-level runs, equivalence,
power and IR drop for the first time.

=================================== ============== ===============
Check                               First layout   Second layout
=================================== ============== ===============
routing                             not reached    pass
lvs shorts                          3              0
nets without full parasitics        37 of 46,513   0
slack, shift-mode hold              -39.2 ps       pass
slack, shift-mode removal           -31.6 ps       pass
slew at the core_clk mux            0.440 ns       pass
ports without a buffer              2              1 (scan_clk)
gate-level run, final netlist       name clash     resets from
                                                   seed2 only
IR drop, VSS                        not reached    3.14% (limit 3)
=================================== ============== ===============

Four misses were new or newly visible. The structure check found
``s_axis_tuser[6]`` unread, which the interface chapter reserves, and the
crossings check applied the reset scheme in shift mode, where ``test_mode``
hands the reset outputs to the pins. Both were settled in the sign-off
configuration (an allowance with its reason, and the reset crossing limited
to func mode); ``--only structure,crossings`` was run on the same layout
afterwards. ``scan_clk`` now meets the clock muxes with no buffer, and the
VSS drop reaches 3.14% at ``u_ifft_front.u_delay2_0``. Both stay open in the
pending list with the resets run, which fails on the synthesized netlist as
well. The record check wants a whole run with ``--record``, which was not
made.

The project's own checks ran in the same ``make signoff``. The clock report
failed on one finding, the floorplan check and the SLVT share (8.2% of
42,744 cells) passed, every control output was known after reset, and the
failing cases failed as they must. The scan shift check stopped because the
cell wrappers had no model for the LVT and SLVT fill cells of the routed
netlist; with empty models for them it was run again on the routed netlist,
and all eight chains passed.

::

    shift/slow/scan_clk: insertion 415.6 ps over 350.0 ps
    clock report: FAIL, 1 finding(s), limits 350 ps insertion, 80 ps skew

``core_clk`` reached its registers within 184.1 to 243.7 ps at the slow
corner (59.6 ps of skew) and ``dfe_clk`` within 277.2 to 280.0 ps. The
``region_enable`` group kept 692.7 ps of setup and 98.1 ps of hold slack or
more. ``scan_clk`` reached 415.6 ps in shift mode at the slow corner, because
it now runs unbuffered from its south pin to both clock muxes. The first
layout met the limit there only because a slew repair had put two buffers
on that wire.

Left open
---------

The shift-mode insertion of ``scan_clk`` and its port buffer want one fix:
a buffered feed from the pin to each clock mux. The VSS drop at the south
register files is 0.14 points over its limit and was not worked on. The
hand-off views were written from this layout. No second whole sign-off run
was made after the configuration changes, and no run with ``--record``.
