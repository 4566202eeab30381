Physical design
===============

``salamis_dlm`` is one flat hardened block. Its outline follows from the
synthesized cell area and the 20 macros, the macros sit along the north and
south edges in the order of the data flow, and the logic fills the band between
them. Every placement decision in the layout scripts is made by a rule on names
and masters, so the same scripts place a changed netlist.

Outline
-------

The core is sized for 52% utilization at an aspect ratio of 1.4. The cell area
is taken from the synthesized netlist with every flip-flop counted at the size
of the scan flip-flop that replaces it after the floorplan.

=============================== ================================================
Item                            Value
=============================== ================================================
macro area                      14,724 um2 (8 x 1,404.5, 7 x 280.9, 3 x 351.1,
                                2 x 234.1)
cell area after synthesis       5,784 um2 (``TWIDDLE_MULTIPLIERS`` = 4)
core area                       (5,784 + 14,724) / 0.52 = 39,439 um2, rounded
                                to rows and sites 39,485 um2
core                            235.116 x 167.940 um
die                             239.436 x 172.260 um, a margin of 2.16 um
=============================== ================================================

The height is rounded to an even number of 0.27 um rows and the width to the
0.054 um site. The outline is smaller than the first estimate of 260 x 186 um
because the synthesized cell area is about half of the 10,000 um2 planned.

Utilization is the area of the standard cells, taps included and fill
cells left out, plus the macro area, over the core area. The floorplan check
prints it for every stage that has a layout and holds the placed layout to
52% within 2 points. The core is sized for exactly 52% with the flip-flops
counted as scan flip-flops, the taps add half a point, and placement adds the
port buffers and its repair, so a placed figure outside that band means that
the netlist no longer fits the outline that was frozen for it.

The macros take 14,724 um2 of the 39,485 um2 core at every stage.

=============================== ============ ====== ======= =============
Stage (run release-1.0)         Cells (um2)  Taps   Fill    Utilization
=============================== ============ ====== ======= =============
floorplan, synthesized cells    5,217        193    0       51.0%
scan flip-flops swapped in      5,799        193    0       52.5%
placed                          5,976        193    0       52.9%
clock tree and repair           6,195        193    0       53.5%
routed, after the ECO round     6,327        193    12,552  53.8%
=============================== ============ ====== ======= =============

Macros
------

All macros are placed in N or FN orientation. Every macro has its pins on its
west edge in N, so neighbours are paired FN then N with their pins facing one
shared channel, and the backs of two pairs meet with two halos between them.
Each row runs west to east in pipeline order.

=================================== =========== ======================== =====================================
Macros                              Edge        Position (lower left)    Reason
=================================== =========== ======================== =====================================
``u_map_buffer.u_bank_0..3``        north, west x = 4.16 to 78.32,       written by the parser and map writer
                                                y = 83.04                on the west side, read by the
                                                                         generator below them
``u_cp_buffer.u_bank_0..3``         north, east x = 142.88 to 217.04,    fed by the IFFT back end, read
                                                y = 83.04                towards the DFE pins on the east edge
``u_ifft_front.u_delay1_0..3``,     south,      x = 42.98 to 145.50,     stage 1 to 4 delay lines in stage
``u_delay2_0..1``, ``u_delay3``,    centre      y = 4.18                 order
``u_delay4``
``u_ifft_front.u_twiddle``          south       x = 157.86               beside multiplier 1, after stage 4
``u_ifft_back.u_delay5``            south       x = 174.22               stage 5 delay line
``u_ifft_back.u_twiddle``           south       x = 186.58               beside multiplier 2
``u_perm_gen.u_table``              south-west  x = 4.16, y = 4.18       next to the generator, pins east
=================================== =========== ======================== =====================================

The pin channels are 10 um between the paired RAM banks and 8 um between the
paired delay-line register files. Each has a soft placement blockage, so global
placement keeps logic out and the legalizer can still use it for buffers. Rows
stop 2 um from every macro edge, which is the keep-out.

Pins
----

================================================= ============ ================
Ports                                             Edge         Layer
================================================= ============ ================
``core_clk``                                      west, centre M4
``s_axis_*``                                      west         M4
``dfe_clk``                                       east, centre M4
``m_dfe_*``                                       east         M4
``frame_strobe``, both resets, ``status_event``,  south        M5
``scan_clk``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``
================================================= ============ ================

Every switching port has a buffer of its own (BUFx3, SLVT), put at its pin
by the clock-tree stage: 50 inputs and 86 outputs. The clock inputs have
none, nor do ``test_mode`` and ``scan_en``, which the func SDC holds by case
analysis and which drive buffers of their own already. ``scan_clk`` is held
out of that buffering, because the func SDC does not declare it a clock, and
gets a feed of its own instead (see Clock plan). Its pin stands at
x = 15.516 um, just east of the permutation table's keep-out, and the other
south pins are spread by the pin placer.

Routing layers
--------------

Signals route on M2 to M7 and clock nets on M4 to M7. M1 is left to the
cells' own pins and the row rails: every cell pin lies on M1 and is reached
by a via from M2, and the rails run along every row at 0.27 um, so wires on
M1 would block pin access and could not cross a row. M7 carries routing
obstructions 10 um wide at a pitch of 30 um from the west die edge, which keep
a third of its tracks free for top-level routes over the block (eight bands,
80 um of 237.92 um). The VDD and VSS straps on M7 lie in the other two thirds.

Power grid
----------

================ ======================= ============= ===============================
Layer            Use                     Width         Pitch
================ ======================= ============= ===============================
M1, M2           rails along the rows    0.018 um      0.54 um (a row pair)
M5               straps over the core    0.12 um       4.32 um
M6               straps over the core    0.544 um      4.32 um
M5               straps over each macro  0.12 um       2.16 um, joined to the
                                                       macro's M4 pins
M7               VDD and VSS straps,     0.544 um      30 um, VDD 15 um and VSS
                 the block's pins                      25 um after each band
================ ======================= ============= ===============================

The M7 straps take 3.6% of the M7 width and the M6 straps 25% of the M6
width. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, because the
default via arrays place their cuts closer than the V6 spacing rule.

The supply current is about 140 mA a rail: 79 mW of macros at the
requirements' figures and roughly 20 mW of cells, at 0.7 V. With the M7 straps
as feed points, a hand estimate of the resistive drop gives well under 1%
along the M6 straps (15 um to the nearest M7 strap) and along the rails
(2.16 um to the nearest M5 strap), so the via stacks and the macro supply
straps dominate. This estimate is not a measurement: the drop is judged by the
sign-off ir check on the routed database, against the limit of 3% a rail.

The estimate proved low at the south register files. Their M4 pins reach the
grid only through the M5 macro straps and the core M6 straps above them, and
``u_ifft_front.u_delay2_0`` lies up to 10 um from the nearest VSS strap on
M7, so its current runs that far along M6. With 0.288 um M6 straps the
sign-off check measured 3.14% on VSS there. The M6 straps are 0.544 um wide
for that reason, the widest the M6 width table allows, and the M7 straps and
pins keep their 30 um pitch. The flow's own grid analysis, at the timer's
default activity, gives these worst drops:

=============================== ================ ================
Figure                          0.288 um M6      0.544 um M6
=============================== ================ ================
VSS, worst                      1.74%            1.24%
VDD, worst                      1.79%            1.38%
VSS at ``u_delay2_0``           7.1 mV           3.6 mV
=============================== ================ ================

Clock plan
----------

``core_clk`` enters at the middle of the west edge. A trunk on M6 with double
width and spacing runs to a central driver, which feeds five branch drivers:
one for each regional clock gate and one ungated branch for the always-on
logic. The tree builder makes only the local trees below the gates and below
the always-on branch. The budget at the slow corner is the specification's:
31 ps for the root mux, 41 ps for the trunk, 78 ps for the branch driver and
wire (150 ps at the gate pins) and 150 ps for the gate and its local tree, so
registers are reached at 300 ps, 315 ps with the late derate, against the limit
of 350 ps. In shift mode ``scan_clk`` reaches both roots from its south pin
and sees the same trees, so its feed has to fit in what the trees leave of the
same limit.

Repeated clock wires
~~~~~~~~~~~~~~~~~~~~

The trunk and the ``scan_clk`` feed are long wires driven by single buffers.
A buffer that drives a length L of wire into the next buffer's input takes

::

    d(L) = d0 + R (c L + C) + r L (c L / 2 + C)

with the wire's resistance r and capacitance c per micron, the buffer's
intrinsic delay d0, drive resistance R and input capacitance C. The delay per
micron, d(L) / L, is least at

::

    L = sqrt(2 (d0 + R C) / (r c))

The figures at the slow corner are the kit's M6 values, r = 11.86 ohm/um and
c = 0.176 fF/um, and the BUFx16f SLVT buffer's, read from its delay table at a
5 ps input slew: d0 = 14.4 ps, R = 0.31 kohm (0.31 ps per fF of load) and
C = 2.34 fF. That gives L = 120 um and 0.33 ps/um. The BUFx12f gives 110 um
and the same delay per micron within 2%. The BUFx16f is used, because its
lower drive resistance makes a stage less sensitive to where the legalizer
puts a buffer and to extra load at the pin. The double spacing of the clock rule lowers c, which lengthens the
best span, so the feed's spacing of 110 um (``SCAN_FEED_SPACING``) is on the
short side of a flat minimum: at 101 um the delay per micron is 1% above it.

=============================== ===================================================
Wire                            Design
=============================== ===================================================
trunk, 133 um                   one BUFx16f beside the root mux drives it all to
                                the centre driver; the mux is a weak AO22x2 and
                                drives only the 3 um to that buffer
``scan_clk`` to the             95 um, unrepeated, from the pin buffer (BUFx16f);
``core_clk`` mux                about 31 ps from the pin buffer's input
``scan_clk`` to the             304 um, three BUFx16f about 101 um apart, the first
``dfe_clk`` mux                 at the pin, so the pin buffer drives the short leg
                                alone
=============================== ===================================================

The ``scan_clk`` pin stands just east of the keep-out of the permutation
table, the macro in the south-west corner. That is the point of the south edge
nearest to the ``core_clk`` mux at which rows reach the edge, so the pin
buffer can stand at the pin. The two legs add up to about 400 um wherever the
pin lies between the muxes, so shortening the ``core_clk`` leg lengthens the
``dfe_clk`` leg by as much. The ``dfe_clk`` leg can take it: the ``dfe_clk``
tree is small, and it needs delay cells anyway to match the core regions in
shift mode. With the long leg it needs fewer, and its own insertion in func
mode drops with them.

The feed's nets are clock nets. They take the trunk's double-spacing rule and
are kept to M6 and M7, the leg's horizontal and vertical layers. The pin and
its buffer sit between M7 bands.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The clock-tree stage builds the plan above by script. Each clock mux is
moved just inside the core at the height of its clock pin, with its select
inverter on the next sites, and both muxes,
the four gates and every tree buffer are SLVT cells. The gates and muxes are
the RTL's own instances with their masters swapped to the SLVT flavour of the
same drive.

=============================== ================================================
Part                            As built
=============================== ================================================
root                            ``u_core_clock_mux`` at the core's west edge,
                                ``u_dfe_clock_mux`` at its east edge
trunk                           one BUFx16f 3 um from the mux, then the centre
                                driver (BUFx16f) at 136.01, 89.37 um
branch drivers                  five BUFx8, 3 um from the centre driver towards
                                their gate or, for the always-on branch, towards
                                the centroid of its registers
branch lengths                  34 to 74 um (Manhattan) from the centre to the
                                gates
wires                           double spacing on M6 for the trunk, the
                                branches and the delay cells, at the least
                                width, and on M6 and M7 for the ``scan_clk``
                                feed
local trees                     built by the tree builder below each gate, the
                                always-on branch and ``dfe_clk``'s mux, from
                                BUFx4, BUFx6f, BUFx8 and BUFx12f
macro clock pins                one BUFx12f each, fed from the net that feeds the
                                nearest leaf buffer of the macro's own region
``scan_clk`` feed               see the table above
=============================== ================================================

The centre driver stands where the longest Manhattan distance to the four
gate clock pins is least. The branches can't be of equal length from one
point, because the gates lie at their sinks' centroids, so the regions are
balanced by delay instead. After the local trees are built, each region's
mean latency at the slow corner is brought up to that of the latest region
with BUFx2 delay cells ahead of its branch driver, where each drives a single
pin. The ``dfe_clk`` tree gets delay cells after its mux until its registers
meet the core regions as ``scan_clk`` sees them: the stage times the feed to
both muxes and takes the lag of the ``dfe_clk`` mux off the figure.

The double width that the plan asks for can't be drawn in this kit: the
width tables of M4 to M7 allow the least width (24 or 32 nm) and then 120 or
160 nm, and the router writes wider wires as taper at the least width. The
trunk's rule therefore doubles the spacing only.

The tree builder would clock the 20 macros from a tree of their own, well
ahead of the registers. Their clock pins are taken off before the tree is
built and each gets a buffer at the depth of the register leaves, so a
macro's 25 fF pin does not load a register leaf. The macros are still the
latest sinks of every region, by 15 to 30 ps.

=============================== ============ ============ ===================
Region                          Delay cells  Mean (ps)    Mean before (ps)
=============================== ============ ============ ===================
``u_output_gate``               1            300.7        284.3
``u_map_gate``                  2            307.4        275.7
``u_ifft_front_gate``           0            302.7        302.7
``u_ifft_back_gate``            0            301.2        301.2
always-on branch                4            295.3        232.7
``dfe_clk``                     7            202.5        94.7
=============================== ============ ============ ===================

These means are the late arrivals at the slow corner on placement parasitics,
as the clock-tree stage balances them. The stage timed ``scan_clk`` at the
``dfe_clk`` mux 104.9 ps after the ``core_clk`` mux, so the ``dfe_clk`` tree
was brought to 197.8 ps. Insertion and skew on the routed layout are measured
by ``scripts/clock_report.py`` at every corner and mode, against 350 ps and
80 ps a clock over all its regions. It reads the SPEF that it extracts, and
in shift mode a copy of the sequential libraries whose clock gate arcs carry
no enable condition, so the gated regions are timed there too.

On the routed layout of the release run (run release-1.0) the latest
arrivals, late derate included, are these (first to last register or macro
clock pin, in ps):

=============================== ================ ================ ================
Region                          SS               TT               FF
=============================== ================ ================ ================
always-on branch                270.1 to 276.8   209.2 to 216.3   176.7 to 184.1
``u_ifft_back_gate``            272.7 to 280.8   207.6 to 215.2   172.5 to 180.8
``u_ifft_front_gate``           273.5 to 289.3   207.0 to 220.5   171.0 to 183.2
``u_map_gate``                  281.9 to 298.5   216.6 to 232.1   182.1 to 197.6
``u_output_gate``               274.1 to 307.4   211.8 to 242.2   178.5 to 208.7
``core_clk``, all regions       270.1 to 307.4   207.0 to 242.2   171.0 to 208.7
``dfe_clk``                     196.9 to 199.6   146.2 to 148.9   118.2 to 121.0
``scan_clk``, shift, all six    302.5 to 339.8   232.1 to 267.3   192.4 to 230.0
regions
=============================== ================ ================ ================

The largest insertion is 339.8 ps, in shift mode at the ``u_cp_buffer``
banks, and the largest skew 37.7 ps. In shift mode every region arrives
32.4 ps later than in func mode at the slow corner, which is the ``scan_clk``
feed to the ``core_clk`` mux, and the ``dfe_clk`` registers arrive 327.4 ps
after the pin. The ``region_enable`` group has at least 641.0 ps of setup
slack at SS and 122.3 ps of hold slack at FF.

Routing
-------

Global routing uses the signal layers M2 to M7, with their capacity reduced
by a quarter, and the clock trees M4 to M7. M1 carries only the cells' own
pins. The eight M7 bands are checked before routing. After global routing
the timing is repaired on its parasitics at both corners, hold in func and
then in shift mode, and the cells are legalized again. The technology LEF
has no antenna rules, so the antenna check finds nothing. Every row is then
filled with FILLER cells of the flavour of its neighbours. The routed
database is extracted and timed in both modes, and the ECO stage repairs it
once more only where setup, hold or an electrical limit is missed.

Hold is repaired to a margin of 10 ps in func mode and to 0 in shift mode.
Shift mode times every scan path from flip-flop to flip-flop, and a margin
there would add thousands of buffers that func mode does not need. The ECO
round times the hold of ``scan_in`` and ``scan_en`` in shift mode against a
budget 8 ps tighter (``SCAN_INPUT_HOLD_MARGIN``). The sign-off timer takes the
mean ``scan_clk`` arrival behind those budgets about 2 ps later than the
flow, and found ``scan_in[4]`` 1.3 ps short of hold at the fast corner
without it. On the routed layout of the release run the round inserted 829
hold buffers, and the sign-off timer's least hold slack is 12.4 ps.

Macro pin edges
~~~~~~~~~~~~~~~

The macro pins are 24 nm stubs on M4 at one edge, and the macros' own M4
supply stripes end 24 nm inside them, closer than the spacing that the
stripes' width asks for. A via from M5 onto a pin would reach past the pin
towards a stripe end. Before global routing, every macro therefore gets an
M5 obstruction along its pin edge, from the pins' inner edge to 12 nm past
the stripe ends (36 nm wide at the RAMs and the 128x64 register files, 84 nm
at the 64x64 register files). Each pin is then entered along M4 from outside
the macro or by a via at its outer edge.

Each regional gate is fixed at the centroid of its own sinks after the first
placement, and the ``region_enable_q`` flip-flop that drives its enable is
fixed on the next sites, so each enable path is one short wire.

=============================== ======================= ================
Gate                            Position (um)           Clock sinks
=============================== ======================= ================
``u_map_gate``                  70.47, 98.01            1,055
``u_ifft_front_gate``           124.96, 48.33           1,213
``u_ifft_back_gate``            116.86, 72.36           3,448
``u_output_gate``               200.56, 80.46           1,655
=============================== ======================= ================

The map gate lands in the pin channel between map banks 2 and 3, because the
banks pull the centroid north. The soft blockage lets the legalizer put it
there.

Scan
----

Every plain flip-flop is replaced by the scan flip-flop of the same drive and
flavour after the floorplan. After a first global placement the flip-flops are
stitched into eight chains: chain 7 holds the dfe_clk flip-flops, and the
core flip-flops are cut into seven vertical stripes of equal count, each walked
in 4 um rows of alternating direction. A flip-flop whose data comes from the
other clock domain through at most three gates is a synchronizer's first
stage, and is moved away from the end of its chain. ``scan_en`` drives one
BUFx4 for each chain, which drives one BUFx2 for each group of 40 flip-flops in
chain order, placed at the group's centroid. The asynchronous reset
synchronizers have no scan twin and stay off the chains.

================ ===============================================================
Chain            Flip-flops
================ ===============================================================
0 to 6           1,097 or 1,098 core flip-flops each (scan shift check,
                 placement of TWIDDLE_MULTIPLIERS 4)
7                98 dfe_clk flip-flops
================ ===============================================================

Constraints
-----------

Each mode has its own SDC in ``constraints/``, in ps and fF. Port delays count
from the mean clock arrival at the registers through the sign-off procedure
``at_mean_arrival``. Inputs are driven by BUFx4_ASAP7_75t_R and outputs see
5 fF. Cells and nets take a 5% derate early and late, and the four macro views,
which are typical only, take 10% on their cell delays.

func mode
~~~~~~~~~

=============================== ================== ================================
Clock or port                   Value              Note
=============================== ================== ================================
``core_clk``                    1,000 ps           uncertainty 30 ps setup, 10 ps hold
``dfe_clk``                     2,790 ps           uncertainty 80 ps setup, 10 ps hold
``s_axis_*`` inputs             0 to 400 ps        core_clk
``s_axis_tready``               0 to 450 ps        core_clk
``frame_strobe``                0 to 500 ps        core_clk
``status_event``                0 to 450 ps        core_clk
``m_dfe_*``                     0 to 1,500 ps      dfe_clk
``scan_in[0..6]``,              0 to 400 ps,       core_clk, as the beamformer port
``scan_out[0..6]``              0 to 450 ps
``scan_in[7]``, ``scan_out[7]`` 0 to 400 ps,       dfe_clk
                                0 to 1,500 ps
``core_rst_n``, ``dfe_rst_n``   0 to 100 ps        on their own clock
=============================== ================== ================================

============================================= ==================================================
Exception                                     Reason
============================================= ==================================================
case analysis ``test_mode`` = 0,              functional operation: both clock muxes on their
``scan_en`` = 0                               functional input, every scan flip-flop in capture
``set_max_delay 1000 -ignore_clock_latency``  the reset pins are asserted asynchronously and must
from both reset pins to the asynchronous      settle within one core_clk period at the
clears, with ``set_false_path -hold``         synchronizers, and a clear has no hold requirement
``set_max_delay 1000 -ignore_clock_latency``  Gray pointers and handshake levels pass two-stage
from the FIFO's Gray pointers, handshake      synchronizers, and the FIFO words are read only
registers and entries to the other clock,     after their write pointer is synchronized, so each
with ``set_false_path -hold``                 crossing path is held to one core_clk period
``group_path -name region_enable`` to the     the enable paths are reported as one group
enable pins of the four gates
============================================= ==================================================

The input delay of each reset pin times its path through the AND gate at
``s_axis_tready`` and ``m_dfe_tvalid`` against that port's own output budget,
which leaves 420 ps inside the block for ``core_rst_n`` and 1,110 ps for
``dfe_rst_n`` after the clock uncertainty.
No clock groups are declared. Between ``core_clk`` and ``dfe_clk`` they would
remove the one-period bound on the FIFO crossing, and in shift mode only
``scan_clk`` reaches a register.

shift mode
~~~~~~~~~~

``test_mode`` is held at 1, which selects ``scan_clk`` at both clock roots and
opens every regional gate. ``scan_clk`` has a period of 10,000 ps, an
uncertainty of 100 ps for setup and 10 ps for hold, and ``scan_en`` stays free
so that shift and capture paths are both timed. ``scan_in``, ``scan_en`` and
``scan_out`` have a budget of 0 to 3,000 ps, and the tester drives and samples
every functional port with the same budget. Shift mode has no exception but
the case analysis.

Release 2.0 at 909 ps
---------------------

Release 2.0 is laid out anew from its own synthesis with ``core_clk`` at
909 ps, by the same stage scripts, with the settings that differ in
``flow/fast.mk``. The outline and every pin's shape, layer, place and status
are copied from the routed DEF of release 1.0, so the die, the pins, their
order and the M7 bands are those of releases 1.0 to 1.3. The macros, the
regional gates, the clock trunk, the power grid and the scan plan follow the
rules above unchanged, since no path at 909 ps asked for another place. The
macros stand where they stand in 1.0, and each regional gate at the centroid
of its own sinks in the grade's placement, within 3.4 um of its place in 1.0:

=============================== ======================= =======================
Gate                            Release 2.0 (um)        Release 1.0 (um)
=============================== ======================= =======================
``u_map_gate``                  70.47, 98.55            70.47, 98.01
``u_ifft_front_gate``           124.52, 48.33           124.96, 48.33
``u_ifft_back_gate``            113.51, 72.36           116.86, 72.36
``u_output_gate``               200.56, 80.46           200.56, 80.46
=============================== ======================= =======================

The spare clusters are added on the routed database by the stage of release
1.2, at sites chosen by the same rules: 24 clusters of 15 cells, every
register within 32.4 um of one.

Synthesis takes a late derate of 1.05, the layout's own, in place of 1.10.
With 1.10 the routed layout held 6,447 um2 of cells, 42 um2 over the
utilization window, and the grade's placement closed with room to spare, so
the extra margin only sized cells up (record "First runs of release 2.0").

The failing paths after placement, by class, at the slow corner on placement
parasitics, with ideal clocks (``make path-classes``):

=============================== ================== ================== ==============
Class                           Release 1.0 layout Grade, before       Grade, placed
                                at 909 ps          timing repair
=============================== ================== ================== ==============
twiddle multipliers             268, -61.1 ps      424, -148.5 ps     none
delay-memory reads              none               none               none
map-buffer reads                none               none               none
ports                           none               84, -372.7 ps      none
region enables                  none               none               none
others                          11, -21.8 ps       302, -102.0 ps     none
=============================== ================== ================== ==============

Each entry gives the failing endpoints and the worst slack. The grade's
failing paths before timing repair are those of a netlist synthesized for
909 ps and placed without sizing, and the placement stage's repair (threshold
voltage, sizing and buffering) closed every class. The layout of release 1.0
shows that every path with less than 91 ps of slack at 1.0 GHz fails at
909 ps.

On the routed layout of the release run of 2.0 (run release-2.0) 9.7% of
the placed cells are SLVT, against 7.1% in release 1.3 and the cap of 25%.
The most used are INVx1 (1,120), FAx1 (506), INVx2 (221) and BUFx12f (194),
the last being the clock tree's buffers. The latest
clock arrivals, late derate included, are these (first to last register or
macro clock pin, in ps):

=============================== ================ ================ ================
Region                          SS               TT               FF
=============================== ================ ================ ================
always-on branch                287.6 to 296.5   223.1 to 230.7   188.6 to 195.5
``u_ifft_back_gate``            272.1 to 284.1   208.2 to 219.2   174.2 to 186.0
``u_ifft_front_gate``           273.2 to 288.6   211.3 to 223.8   178.3 to 189.0
``u_map_gate``                  273.1 to 293.6   210.2 to 228.9   176.9 to 195.1
``u_output_gate``               271.4 to 299.6   210.7 to 235.4   178.5 to 202.2
``core_clk``, all regions       271.4 to 299.6   208.2 to 235.4   174.2 to 202.2
``dfe_clk``                     187.6 to 188.8   139.6 to 140.8   113.6 to 114.8
``scan_clk``, shift, all six    302.5 to 330.7   232.1 to 259.4   194.6 to 222.6
regions
=============================== ================ ================ ================

The largest insertion is 330.7 ps, in shift mode, and the largest skew
28.2 ps, both under the 350 ps and 80 ps of every corner and mode. No useful
skew was set: the tree balances every region to the same target as in 1.0.
The ``region_enable`` group keeps at least 623.8 ps of setup slack at SS and
130.0 ps of hold slack at FF. The sign-off timer found +23.4 ps of setup
slack at SS and +9.2 ps of hold slack at FF.

Release 2.1 with gated macro clocks
-----------------------------------

Release 2.1 is laid out anew like release 2.0, from its own synthesis at
909 ps, with the outline, pins, M7 bands, power grid and macro places of
2.0 and the settings that differ in ``flow/fast_lp.mk``. The clock trunk and
the four regional gates are those of 2.0. What changes is below the regional
gates: a clock gate in each of the 20 memory wrappers and 72 gates that
synthesis puts on shared register enables.

The stage scripts find the four regional gates by instance name. The scan
stage places them at the centroid of their sinks as before, and places each
macro gate 6 um outside its macro's clock pins, at their height, so that the
macro buffer that the tree stage adds between them has a short wire on both
sides. The tree stage holds every other gate back while the regional trees
are built and then hangs it on the built tree:

- A macro gate takes the net one level above the one that feeds the nearest
  leaf buffer, and drives the macro's buffers of 2.0 (one BUFx12f for each
  clock pin), so the gate and the buffer stand in place of a tree buffer
  and the macro buffer.
- A register gate (ICGx4) stands at the centroid of its flip-flops and
  drives them itself, in place of a leaf buffer. The gates whose nearest
  leaf shares a feed net get a BUFx16f of their own, beside that net's driver
  and on its input net, in place of the driver. Nine such buffers were
  built.

How the gates came to hang this way is in the record "Trial runs of release
2.1". A single-drive gate was too weak for 16 flip-flops, gates hung one
level up loaded the widest nets of the tree, and a tree behind each gate
moved every register later. The holding registers of the map writer and the
CP buffer stay ungated, since the flip-flops of one gate spread over 30 to
160 um.

The clock arrivals of the layout (run lp-trial, late derate included, first
to last register or macro clock pin, in ps), with the macro pins apart:

=============================== ================ ================ ================ ================
Region                          SS               FF               Macro pins, SS   Shift, SS
=============================== ================ ================ ================ ================
always-on branch                274.0 to 282.9   179.9 to 188.9   none             306.6 to 315.5
``u_ifft_back_gate``            279.7 to 312.7   181.4 to 206.5   295.0 to 307.7   312.3 to 345.4
``u_ifft_front_gate``           265.1 to 300.0   168.1 to 196.8   271.8 to 293.8   297.8 to 332.7
``u_map_gate``                  263.1 to 285.1   177.6 to 195.5   267.0 to 273.9   295.7 to 317.7
``u_output_gate``               269.9 to 299.9   174.9 to 199.2   280.9 to 287.5   302.6 to 332.6
``core_clk``, all regions       263.1 to 312.7   168.1 to 206.5
``dfe_clk``                     199.8 to 201.4   119.9 to 121.6                    326.4 to 328.0
=============================== ================ ================ ================ ================

The largest insertion is 345.4 ps, ``scan_clk`` in shift mode at SS, and the
largest skew 49.6 ps, under the 350 ps and 80 ps of every corner and mode.
The latest register is in the IFFT back region, behind the gate of the
delay line's read word, whose 16 flip-flops spread over 44 um, and the
balance of the regions brought the others up to it, so every region arrives
10 to 30 ps later than in 2.0. The macro pins stay inside their region's
range in 2.1, but those of the IFFT back region arrive up to 25 ps after that
region's range of 2.0 in shift mode. The ``region_enable`` group names the
four regional gates alone and keeps at least 574.2 ps of setup slack at SS
and 118.8 ps of hold slack at FF. The enables of the 92 other gates keep at
least 235.1 ps of setup slack at SS and 39.7 ps of hold slack at FF (clock
report).

The power by class at full load (power check's instance table, TT, the
workload's downlink burst; ``make power-compare``):

=============================== ================ ================ ================
Class                           Release 2.0      Release 2.1      Change
=============================== ================ ================ ================
macro views (clock pins         88.60 mW         25.99 mW         -62.61 mW
mostly)
macros, figures for 1.1 GHz     86.90 mW         86.90 mW         0
clock tree                      5.77 mW          4.92 mW          -0.85 mW
registers                       12.28 mW         11.56 mW         -0.73 mW
logic                           6.95 mW          7.07 mW          +0.12 mW
total                           200.50 mW        136.44 mW        -64.06 mW
=============================== ================ ================ ================

The macro figure is an estimate, since it rests on the abstract,
typical-only macro views, which charge one energy for each clock edge
whatever the macro does. The clock tree and registers lose power because
1,044 register bits no longer see the clock while their enables are low.

Synthesis removed the enable multiplexers of the gated registers and added
72 gates of 0.306 um2, and the 20 macro gates add 5.25 um2. The routed layout
holds 53.7% of the core with its spares, 125.7 um2 under the top of the
window, against 54.0% and 14.7 um2 in 2.0. 15.3% of the placed cells are
SLVT, against 9.7% in 2.0. The sign-off timer found +26.9 ps of setup slack
at SS and +5.6 ps of hold slack at FF, with the port registers within
28.8 ps of the mean arrival.

Release 3.0 in a tall outline
-----------------------------

Release 3.0 is laid out anew from the source copy of 2.1 in an outline of
172.044 x 239.760 um (a core of 3,106 sites by 872 rows), with the settings
that differ in ``flow/tall.mk`` and its own floorplan plan,
``flow/floorplan_tall.tcl``, which the floorplan stage sources in place of
its own macro and pin placement. The other stage scripts are those of 2.1.
The specification derives the outline, the band widths, the pin slots and
the shift-mode budget (section Release 3.0 in a tall outline).

Floorplan
~~~~~~~~~

The plan finds every macro by its instance name and places the bands from
the data flow. The north band holds the map banks at the north-west (10 um
pin channels) and the front's eight register files at the north-east in two
rows of two facing pairs (12 um channels), stage 1 above. The south band
holds, from the east, the CP banks, the back's register file and twiddle
table, and the permutation table and the front's twiddle table, 6 um apart
as groups, with the south-west corner left for pins. Every facing pair gets
a soft blockage over its channel as before. The plan prints each band's
width, 162.32 um in the north and 167.72 um in the south of the 167.72 um
core, and stops on an overrun (``make tall-floorplan-fails`` runs it on a
core of 3,000 sites).

The pins take their edges and their order along each edge from the routed
layout of 1.0, which the frozen check's ``pin_order`` item and the LEF check
against the abstract of 2.1 (``--same-order-as``) confirm. ``core_clk`` and
``dfe_clk`` stand at the middle of the west and east edges, the other west
and east pins below them, and ``scan_clk`` 11 um from the west end of the
south edge, just east of the first M7 band.

M7 is kept free in six bands of 10 um at a pitch of 30 um from the west
edge, 34.9% of the width, for routes over the block, and the VDD and VSS
straps on M7, the block's supply pins, lie between them. M5 and M6 straps
follow 1.0, with M5 at half the pitch over the macros. The grid stage left
12 warnings of a missing M5 to M6 via on VSS at the lower edge of the
front's lower row, where an M6 strap meets the macro edge.

Clock and registers
~~~~~~~~~~~~~~~~~~~

The tree stage is that of 2.1. The trunk runs from the ``core_clk`` mux at
mid-west to a centre driver at the point nearest all four regional gates,
which the scan stage places at the centroids of their sinks. The
``scan_clk`` leg to the ``core_clk`` mux is driven by the pin buffer alone
(``SCAN_FEED_UNREPEATED``), and the ``dfe_clk`` leg keeps its three
repeaters.

The read word of the front's first delay line keeps its enable
multiplexers, so synthesis adds 68 gates on 980 bits in place of 72 on
1,044. In the trial its gated groups lay between the two pin channels of
the upper row and were the latest sinks, 14 ps after all others, which put
shift mode over 350 ps (record "Trial runs of release 3.0").

Setup repair on global routes changes only the cells of failing paths
(``ROUTE_SETUP_REPAIR``). In 2.1 that repair sized every cell together,
although setup met, and moved about 1,540 cells to SLVT, 91% of them feeding
the product registers of the twiddle multipliers. In the trial the same
setting took the SLVT share from 16.5% to 13.4%.

The clock arrivals of the routed layout with its spares (late derate
included, first to last register or macro clock pin, in ps), with the macro
pins apart. The release run's layout is byte for byte that of the
development run tall-trial C, on which ``make clock-report`` ran:

=============================== ================ ================ ================ ================
Region                          SS               FF               Macro pins, SS   Shift, SS
=============================== ================ ================ ================ ================
always-on branch                273.9 to 278.1   174.2 to 177.0   none             312.8 to 317.0
``u_ifft_back_gate``            245.9 to 277.4   155.2 to 178.6   256.6 to 271.7   284.8 to 316.3
``u_ifft_front_gate``           264.8 to 303.6   170.4 to 209.3   278.7 to 301.1   303.7 to 342.5
``u_map_gate``                  259.2 to 303.2   167.7 to 208.5   261.3 to 279.4   298.1 to 342.1
``u_output_gate``               272.5 to 284.3   169.1 to 180.6   273.3 to 275.9   311.4 to 323.2
``core_clk``, all regions       245.9 to 303.6   155.2 to 209.3
``dfe_clk``                     184.0 to 186.1   110.3 to 112.6                    302.6 to 304.7
=============================== ================ ================ ================ ================

The largest insertion is 342.5 ps, ``scan_clk`` in shift mode at SS, 2.9 ps
below 2.1's, and the largest skew 57.8 ps, under the 350 ps and 80 ps of
every corner and mode. The latest sinks are the read word of the front's
fourth delay line and the map writer's magnitude registers, and every macro
pin lies inside its region's range. The shift-mode offset over func is
38.9 ps, against 32.7 ps in 2.1, for the unrepeated ``scan_clk`` leg. The
``region_enable`` group names the four regional gates alone and keeps at
least 605.9 ps of setup slack at SS and 132.5 ps of hold slack at FF. The
enables of the 88 other gates keep at least 183.4 ps of setup slack at SS and
46.5 ps of hold slack at FF. The port registers lie within 9.9 ps of the
mean arrival of ``core_clk`` and 1.0 ps of ``dfe_clk`` at SS.

The routed layout with its 25 spare clusters holds 54.0% of the core, 10.9 um2
under the top of the window, and every register lies within 32.6 um of a
cluster. 12.9% of the placed cells are SLVT.

The power by class at full load (power check's instance table, TT, the
workload's downlink burst; ``make power-compare``, release run release-3.0):

=============================== ================ ================ ================
Class                           Release 2.1      Release 3.0      Change
=============================== ================ ================ ================
macros, views and figures       112.89 mW        112.90 mW        +0.01 mW
registers                       11.56 mW         11.47 mW         -0.09 mW
logic                           7.07 mW          7.23 mW          +0.16 mW
standard cells in all           23.55 mW         23.47 mW         -0.07 mW
total                           136.44 mW        136.37 mW        -0.07 mW
SLVT cells' leakage             65.25 uW         55.89 uW         -9.36 uW
=============================== ================ ================ ================

The SLVT leakage is the sum of the instance table's leakage over the SLVT
cells (43.75 uW in 2.0). The sign-off timer found +19.9 ps of setup slack at
SS and +8.9 ps of hold slack at FF. Static IR drop is 1.02% on VDD and 2.61%
on VSS, which peaks at the front's fourth register file at the east edge of
the core. The grid stage also left 12 vias out under the front's lower row
(section Release 3.1 below).

Release 3.1: the grid repair
----------------------------

The crossings
~~~~~~~~~~~~~

The query of ``flow/grid_crossings.tcl`` lists every overlap of a supply
net's M5 and M6 shapes that no M5 to M6 via touches. On the routed database
of 3.0 it finds 12, all on VSS and all of the same kind. The macro grids run
their M5 straps over each macro's outline, from its lower edge up, and the
core grid's VSS strap on M6 at 163.868 to 164.412 um reaches 12 nm into the
three register files of the front's lower row, whose lower edges stand at
164.400 um. Each overlap is 120 nm (the M5 strap's width) by 12 nm:

=============================== ===================================================
Register file                   Crossings (x of the M5 strap's west edge, um)
=============================== ===================================================
``u_ifft_front.u_delay2_0``     106.884, 109.044, 111.204, 113.364
``u_ifft_front.u_delay2_1``     127.244, 129.404, 131.564, 133.724
``u_ifft_front.u_delay3``       139.604, 141.764, 143.924, 146.084
=============================== ===================================================

One row of cuts needs 54 nm of overlap (a 32 nm cut and 11 nm of M5 on each
side), so the grid stage placed no array there and only warned. The M6
straps stand at a pitch of 4.32 um from the core's lower edge, and the tall
plan placed the lower row's edge where one of them ends. In 1.0 to 2.1 no
macro edge falls inside an M6 strap. The VDD strap below, at 163.228 to
163.772 um, ends short of the macros, and the VDD straps of the macro grids
begin at 164.784 um, so VDD has no such overlap.

The query on every routed database:

======= =========================================== ================
Level   Database                                    Open crossings
======= =========================================== ================
1.0     ``build/layout/final.odb``                  0
1.1     ``build/eco/layout/final.odb``              0
1.2     ``build/spares/layout/final.odb``           0
1.3     ``build/address/layout/final.odb``          0
2.0     ``build/fast/spares/layout/final.odb``      0
2.1     ``build/fast_lp/spares/layout/final.odb``   0
3.0     ``build/tall/spares/layout/final.odb``      12, on VSS
3.1     ``build/tall/grid/layout/final.odb``        0
======= =========================================== ================

The same query runs in the grid stage after the grid is built. With
``GRID_OPEN_CROSSINGS = stop``, the default from 3.1 on, the stage fails on
any open crossing. Release 3.0 sets ``report`` and keeps its grid, and 1.0,
2.0 and 2.1 have none, so their grids are unchanged. ``make grid-stop-fails``
runs the grid stage on 3.0's floorplan with the stop set, and must fail.

The repair
~~~~~~~~~~

The ECO stage extends each of the 12 M5 straps down along its own track to
the lower edge of the M6 strap, and places an array of the grid's own cut
pattern in the new overlap (ECO chapter, Release 3.1). At ten crossings the
strap reaches 163.868 um and takes 16 cuts, the array that the grid stage
places at every full crossing of these straps. At two, a signal wire ends
below the strap on the same track, and the extension stops at 72 nm from the
wire's via pad, the technology LEF's spacing for M5 of 120 nm width:

=========== ============================ ================= ==================
Crossing    Signal wire below            Strap extended to Array
=========== ============================ ================= ==================
113.364 um  ``_10152_``, pad to 164.243  164.315 um        1 row, 2 cuts
146.084 um  ``_08505_``, pad to 164.195  164.267 um        2 rows, 4 cuts
=========== ============================ ================= ==================

The repair adds 166 cuts on V5 and extends 12 straps on M5. No M6 shape is
added, since each array's M6 lies inside the strap. No cell, signal wire or
signal via changes.

IR drop
~~~~~~~

Static drop by rail at full load (sign-off ir check, the macro powers for
1.1 GHz, release run release-3.1), with the worst VSS node of each register
file of the front's lower row:

=============================== ================== ==================
Figure                          Release 3.0        Release 3.1
=============================== ================== ==================
VDD, worst                      1.02%, 7.12 mV     1.02%, 7.12 mV
VSS, worst                      2.61%, 18.25 mV    2.59%, 18.13 mV
VSS, ``u_delay2_0``             3.92 mV            3.60 mV
VSS, ``u_delay2_1``             7.37 mV            6.53 mV
VSS, ``u_delay3``               4.88 mV            4.44 mV
=============================== ================== ==================

The worst VDD node is that of the IFFT back's register file
(``u_ifft_back.u_delay5``, at 50.5, 18.1 um), and the worst VSS node that of
the front's fourth register file (``u_ifft_front.u_delay4``, at 163.7,
183.9 um), in both releases. The repair lowers the three register files
above the crossings by 8 to 11% and leaves the peak. The M7 straps stand in
pairs in the 20 um spans between the bands kept for routes over the block,
VDD 4.7 um and VSS 14.7 um into each span. The last span, from 160 to
172 um, holds the VDD strap at 164.7 um alone, and the six VSS straps on M6
over the fourth register file end at 166.564 um and carry its current 15 to
20 um west to the VSS strap at 144.7 um. A VSS strap on M7 across their ends
took the worst drop to 0.93% in a trial (record "Trial runs of release
3.1"). That strap would change M7 and the abstract's supply pins, which 3.1
keeps as in 3.0, so the release's own goal of 1.5% is not met and stands in
``signoff/pending``. The specification's 3% is met.
