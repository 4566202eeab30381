Salamis-DLM specification
=========================

Salamis-DLM is the downlink scalable-OFDMA modulator of a 32-antenna TDD
base-station radio SoC. It takes precoded subcarrier data for each antenna and
carrier from the beamformer, places it on physical subcarriers in IEEE 802.16e
DL PUSC or FUSC order, adds pilots and the preamble, runs an inverse FFT, adds
the cyclic prefix and sends time-domain samples to the DFE. One instance
serves all 32 antennas with one 20 MHz carrier (2,048-point symbols) or two
10 MHz carriers (1,024-point symbols), at 716.8 Msps out. It is one flat
hardened level, ``salamis_dlm``, in ASAP7 at 1.0 GHz, with 20 SRAM macros and
about 50,000 placed standard cells.

What is seen at the ports is defined in the interface chapter. This chapter
describes the implementation and derives its sizes and margins. The unit
chapters give the detail of each part.

.. toctree::
   :maxdepth: 1

   interface
   units/control
   units/map
   units/ifft
   units/output
   physical
   verification
   sign-off-scripts
   integration
   eco
   design_review

Data flow
---------

Samples move west to east through four gated clock regions and the
always-on logic. Every macro sits behind a wrapper.

=================================== =================== ============== =====================================
Unit                                Module              Clock region   Macros
=================================== =================== ============== =====================================
input skid buffer and packet parser ``dlm_axis_rx``     always-on      none
configuration registers             ``dlm_config``      always-on      none
frame scheduler and region enables  ``dlm_frame_sched`` always-on      none
map writer                          ``dlm_map_writer``  map            none
symbol map buffer                   ``dlm_map_buffer``  map            4 x fakeram_256x128
permutation address generator       ``dlm_perm_gen``    map            1 x fakeram7_256x32
pilot and preamble unit             ``dlm_pilot``       map            none
IFFT stages 1 to 4, multiplier 1    ``dlm_ifft_front``  ifft_front     7 x fakeregfile_128x64,
                                                                       1 x fakeregfile_64x64,
                                                                       1 x fakeram7_256x32
IFFT stages 5 to 11, multiplier 2,  ``dlm_ifft_back``   ifft_back      1 x fakeregfile_64x64,
output scaling                                                         1 x fakeram7_256x32
cyclic-prefix and output buffer     ``dlm_cp_buffer``   output         4 x fakeram_256x128
output crossing FIFO                ``dlm_out_fifo``    output and     none
                                                        dfe_clk
DFE transmitter                     ``dlm_dfe_tx``      dfe_clk        none
=================================== =================== ============== =====================================

The wrappers are ``dlm_sram_256x128``, ``dlm_sram_256x32``, ``dlm_rf_128x64``,
``dlm_rf_64x64``, ``dlm_clock_gate``, ``dlm_clock_mux``, ``dlm_sync`` and
``dlm_reset_sync``. The kit's register files ship a model with the wrong
ports and its RAM models OR each write into the old word, so the testbench
uses the project's own macro models.

The parser decodes the typed packets of the input stream. A data symbol opens
a map-buffer slot, and the map writer latches a symbol descriptor: the tag,
the symbol number, the preamble flag and the carrier's configuration at that
moment. The descriptor travels with the symbol through the generator, the
IFFT output scaling and the cyclic-prefix reader, so configuration writes and
table loads never change a symbol already accepted. A table load is held at
the parser until no queued or in-flight symbol uses the table.

Map buffer and generator
------------------------

The map buffer holds two symbol slots of 2,048 samples in four banks of
256 x 128 bits. A word holds four consecutive payload samples, the bank is
the word index modulo 4 and the top address bit selects the slot, so every
bank holds part of the symbol being written and part of the symbol being
read. The generator walks the subcarriers of a symbol once, one per cycle in
IFFT input order, and reads the word that holds each data subcarrier's
logical sample. Reads have priority. The writer keeps one full word per bank
and writes it in the first cycle in which the generator does not use that
bank, so a bank never sees two accesses in one cycle and the generator never
waits. A sample reaches the IFFT input register four cycles after its
address: address register, SRAM read, read-data register with bank select,
then lane select, pilot insertion and normalization.

A unit of 12 data samples fills exactly three words, so the generator reads
each word four times in a row between pilots. The longest run of reads on
one bank and the resulting bound on the holding words are derived in the map
unit chapter.

IFFT
----

The IFFT is a single-path delay feedback pipeline, decimation in frequency,
one complex sample per cycle, with bit-reversed output. Stage s delays
2048/2^s samples. Delays of 1,024, 512 and 256 samples use 4, 2 and 1
fakeregfile_128x64, delays of 128 and 64 one fakeregfile_64x64 each, and the
shorter delays are registers. A 64-bit word holds two samples, so every
delay-line macro is written and read once every two cycles. Smaller sizes
bypass the leading stages. The stages form radix-2^k groups with trivial and
constant rotations inside a group and a general twiddle multiplier between
groups. The sizing parameter ``TWIDDLE_MULTIPLIERS`` (2, 3 or 4) sets the
grouping, and throughput is the same for every setting.

Block floating point uses one shift per symbol, taken from the peak of
\|I\| + \|Q\|, which bounds the modulus, so no rotation can overflow. Every stage
scales by one half with rounding, and the output scaling applies the gain G
less the symbol's shift. The pipeline runs freely while its regions are
clocked, and the output of a symbol leaves a fixed latency L(N) after its
input. L(N) and the stage structure are given in the IFFT unit chapter.

Cyclic-prefix buffer and output
-------------------------------

The cyclic-prefix buffer holds two slots of 2,048 samples in four more banks
of 256 x 128 bits. Four consecutive IFFT outputs are the time samples k,
k + N/2, k + N/4 and k + 3N/4, which form one word in bank k mod 4. The reader
takes two samples per cycle from banks n and n + 1, so the writer waits two
cycles at most, and packs them into one entry of the output FIFO. A symbol
cannot be stopped once it starts, so the next symbol starts at the generator
only when the slot it will fill has R or fewer samples left to send. R is the
START_LEAD register, and its window is derived in the output unit chapter. At
the nominal dfe_clk the start interval is set by the output, 3,214 core
cycles for each 2,048-point antenna symbol. With dfe_clk at 560 MHz or faster
two slots carry one symbol every N + 32 cycles.

The output FIFO has 16 entries of 64 data bits, the tag and the last flag,
with Gray-coded pointers. The DFE side reads one entry in every dfe_clk cycle
while entries are there, so the output carries two samples on every beat.

From release 1.1 a symbol can leave conjugated (CONJUGATE in CARRIER_CONTROL).
The bit is taken into the symbol's descriptor with the carrier's other
settings and travels with the output shift through the generator, the pilot
unit and both IFFT regions, one register in each. The IFFT back region
registers it beside the scaled sample, and the negation of Q is made on the
path from the scaling register into the input register of the output region.
That path is a plain register-to-register transfer between two core_clk
regions with about 700 ps of setup slack in release 1.0, where the scaling
stage itself has about 200 ps. The negation is therefore made after the
limiter, in the output region, on core_clk, and never on the DFE side, where
it would widen the FIFO and cross clocks. The change is an ECO on the routed
database of release 1.0, described in the ECO chapter.

Clocks, modes and resets
------------------------

=============== =================================== =========== =================================
Clock           Source                              Period      Use
=============== =================================== =========== =================================
``core_clk``    on-chip PLL, synchronous with the   1.000 ns    all logic but the DFE side
                beamformer
``dfe_clk``     sample PLL, asynchronous to         2.790 ns    output FIFO read side and DFE
                core_clk                                        transmitter
``scan_clk``    tester                              10.0 ns     scan shift only
=============== =================================== =========== =================================

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, a
clock mux at the root of core_clk and of dfe_clk selects scan_clk, every
regional gate passes its clock, and ``scan_en`` is left free so that shift
and capture paths are both timed. In ``func``, ``test_mode`` and ``scan_en``
are 0.

``core_rst_n`` and ``dfe_rst_n`` are asserted asynchronously and released
through a reset synchronizer in their own domain. Flip-flops use a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. ``s_axis_tready`` and ``m_dfe_tvalid`` are each ANDed with their own
domain's reset pin, so neither port completes a transfer in the cycle in
which its reset arrives. During a core reset the scheduler holds every
regional enable at 1, so the gated regions see clock edges and clear. A reset
of either domain starts a flush handshake of the output FIFO, which wakes the
output region until it completes. No FIFO pointer is ever cleared directly by
a reset. The handshake and the minimum reset lengths are given in the output
unit chapter.

Clock distribution
------------------

core_clk enters at mid-west and runs as a planned trunk on M6 with double
width and spacing to a driver near the die centre, which feeds five branch
drivers directly. Four branches of equal length reach the regional clock
gates (``u_map_gate``, ``u_ifft_front_gate``, ``u_ifft_back_gate`` and
``u_output_gate``, one ICG cell each) at the centroids of their regions, and
a fifth, ungated branch serves the always-on logic. The tree builder makes
the local trees below each gate and below the always-on branch only, and
their top two levels are routed as double-width M6 and M7 wires. Every clock
cell is SLVT.

=============================== =============== =====================
Stage                           Delay at SS     Arrival
=============================== =============== =====================
root clock mux                  31 ps           31 ps
trunk to the centre driver      41 ps           72 ps
branch driver and branch wire   78 ps           150 ps (gate pin)
regional gate and local tree    150 ps          300 ps (registers)
with the 5% late derate                         315 ps
=============================== =============== =====================

The limit is 350 ps at the slow corner from the pin to every register and
macro clock pin, with a skew of 80 ps across all regions. dfe_clk enters at
mid-east and drives its own small tree with the same limits. Port registers
sit within 30 ps of the mean arrival.

Each gate's enable comes from a flip-flop of the frame scheduler, placed
beside the gate on the always-on branch. The ASAP7 scan flip-flop has only an
inverted output, so one inverter, placed with the flip-flop, is the only cell
between them. The
path is timed in one cycle to the gate's early clock and forms one reported
path group, ``region_enable``. The flip-flop is launched by a leaf of the
always-on branch at about 315 ps (300 ps with the 5% late derate), and its
output reaches the gate about 60 ps later. The next edge reaches the gate at
1,000 + 143 ps (150 ps with the early derate), and the gate needs 40 ps of
setup plus the 30 ps of uncertainty, which leaves about 700 ps of setup slack
at SS. The launch edge comes later than the gate's own edge, so the hold
slack exceeds 150 ps at FF. A region wakes in the cycle after its wake decision.

Regions stop in the uplink subframe on their own idle condition, checked
every cycle: no symbol queued or in flight for it or upstream of it, no
packet for it in progress and its holding words empty. The always-on logic
and the dfe_clk domain are kept small, so that standard-cell power with all
regions stopped is at most 15% of the sustained load.

Crossings and scan
------------------

The only data crossing is the output FIFO: Gray pointers through two-stage
synchronizers and FIFO words qualified by them, plus the flush request and
acknowledge of its handshake. ``frame_strobe`` is a synchronous core_clk
input. Both resets are asynchronous inputs that reach only their
synchronizers and the two port gates. There are eight scan chains
(``scan_in[7:0]``, ``scan_out[7:0]``). Chain 7 holds the dfe_clk flip-flops,
and no chain ends on a synchronizer's first stage. Scan flip-flops are
swapped in after the floorplan and stitched by location after a first
placement, so the RTL ties ``scan_out`` low.

Release 2.0 at 1.1 GHz
----------------------

Release 2.0 runs ``core_clk`` at 909 ps, with ``dfe_clk`` at 2.790 ns and the
function of release 1.3. Cycle counts that the logic sets are unchanged:
Ls(N), L(N), the 32 cycles of symbol overhead, the wake and hold cycles of
the region gating and the minimum core reset of 16 cycles. A value counted
in core_clk cycles that stands for a time keeps that time and is rounded up
to whole units. Two such values exist: DOWNLINK_LENGTH, whose unit of 1,024
cycles is now 930.816 ns, and the uplink run's 8 us without traffic in the
testbench cases (8,801 cycles). START_LEAD counts samples, but its window
moves because Ls(N) is shorter in time, and the output unit chapter derives
it (Start lead at 909 ps).

======================================= ====================================
Value at 909 ps                         Derived
======================================= ====================================
DOWNLINK_LENGTH for a downlink          T / 930.816 ns, rounded up (345 for
subframe of length T                    the workload's 313 at 1.0 GHz)
start interval at the nominal dfe_clk   3,536 cycles for each 2,048-point
                                        antenna symbol
one symbol every N + 32 cycles          with dfe_clk at 620 MHz or faster
START_LEAD for 2,048 and 1,024 points   395 to 687
======================================= ====================================

Release 2.1 with gated macro clocks
-----------------------------------

Release 2.1 is release 2.0 with less clock power, at the same 909 ps and with
the same function, pins and outline. Its level is ``salamis_dlm_fast_lp``.
Each of the 20 memory wrappers contains a clock gate, ``u_macro_clock`` (a
``dlm_clock_gate``), that opens only in the cycles in which its macro is
accessed: a RAM when its enable is asserted, a register file when it reads or
writes. The gate's test enable is ``test_mode``, so every macro is clocked in
shift mode. Inside the gated regions synthesis adds clock gates on shared
register enables, 72 gates on 1,044 of the 7,798 register bits in the
development build (run lp-trial, runs chapter). The macro gate is an
ICGx1_ASAP7_75t_R in the RTL and the register gate an ICGx4_ASAP7_75t_R, and
like every clock cell both become SLVT at the tree stage.

=========================================== ====================================
Figure                                      Target of release 2.1
=========================================== ====================================
power at full load, TT, on the workload     at most 160.4 mW (80% of the
run's downlink burst                        200.5 mW of release 2.0)
standard-cell power at full load            at most 25.0 mW (release 2.0)
every other figure                          as for release 2.0
=========================================== ====================================

The idle-to-full limit of 15% still applies, and it tightens as the full-load
standard-cell power falls, because the always-on logic is not gated. With the
1.153 mW of idle power of release 2.0 the limit is met down to a full load of
7.7 mW.

Expected saving
~~~~~~~~~~~~~~~

Each macro view has one ``internal_power`` group on each clock pin (``clk``
of the RAMs, ``rclk`` and ``wclk`` of the register files), with
``rise_power`` and ``fall_power`` of 1.345 pJ at both slews of its table (9
and 227 ps) and no condition on any other pin. A pin therefore takes
2 x 1.345 pJ x 1.1 GHz = 2.96 mW whenever it is clocked, and the 29 pins took
85.8 mW in release 2.0. A closed gate removes both edges, so a pin's expected
power is 2.96 mW times the share of cycles in which its macro is accessed on
the workload run's downlink burst.

============================================== ===== ============ ======== ======== ===========
Macros                                         Pins  Access share 2.0 (mW) 2.1 (mW) Saving (mW)
============================================== ===== ============ ======== ======== ===========
delay of 1,024 (4 x 128x64)                    8     130/1,024    23.67    3.01     20.67
delay of 512 (2 x 128x64)                      4     130/512      11.84    3.01     8.83
delays of 256, 128 and 64 (128x64, 2 x 64x64)  6     1/2          17.76    8.88     8.88
map buffer (4 x 256x128)                       4     0.085        11.84    1.00     10.83
CP buffer (4 x 256x128)                        4     0.199        11.84    2.36     9.48
twiddle tables 1 and 2 (2 x 256x32)            2     0.87, 0.73   5.92     4.75     1.17
permutation table (256x32)                     1     0.076        2.96     0.23     2.73
all                                            29                 85.82    23.23    62.59
============================================== ===== ============ ======== ======== ===========

A delay line writes a word and reads the word two ahead in the same cycle,
every second cycle, and runs freely while its region is clocked. A bank that
holds a quarter of the 1,024-sample line is written in 128 of 1,024 cycles
and read in 128, of which 126 are the same cycles. The two banks of the
512-sample line are open 130 of 512 cycles each, and a single-macro line
every second cycle. The workload's burst has one preamble symbol for every
two data symbols, all of 2,048 points in PUSC, with a start interval of
3,536 cycles. A data symbol makes 1,440 map-buffer reads and 360 writes over
the four banks, and a preamble symbol none, which gives
2 x 1,800 / (3 x 4 x 3,536) = 0.085. Every symbol makes 512 word writes and
1,152 two-bank reads in the CP buffer, which gives 2,816 / (4 x 3,536) =
0.199. A twiddle table is read in every cycle whose rotation is not a
multiple of a quarter turn, 0.87 of the cycles for table 1 (stages 1 to 3)
and 0.73 for table 2 (stages 4 and 5). The permutation table is read once for
each 14-subcarrier unit of a data symbol (120) and once for each preamble
subcarrier (568), which gives 808 / (3 x 3,536) = 0.076. Counted as open in
every cycle, the three tables would bring the saving down to 58.7 mW.

The saving is an estimate, because it rests on the abstract macro views,
which are typical only. They give one energy for each clock edge at TT,
whatever the macro does in that cycle, so the estimate counts clock edges
and nothing else. The power check also adds the requirements' per-macro
figure for 1.1 GHz to each macro, whether or not it is accessed, and that
part of the macro power does not change. Of the 175.5 mW of macro power of
release 2.0, 86.9 mW are those figures, 85.8 mW the clock pins, 2.6 mW the
views' leakage and 0.2 mW their other pins. With the standard cells at the
25.0 mW of release 2.0, the full load comes to about 138 mW.

The gates' own power is small. From the TT library of the SLVT sequential
cells, at 20 ps input slew, an open ICGx1_ASAP7_75t_SL takes 0.762 fJ (VDD)
and 0.262 fJ (VSS) per cycle in the ``internal_power`` of its ``CLK`` pin
(``ENA`` and ``GCLK`` low), and 0.695 fJ and 0.119 fJ on its arc from
``CLK`` to ``GCLK`` into 2.88 fF, where only ``fall_power`` is non-zero.
That is 1.84 fJ, or 2.0 uW at 1.1 GHz, with both supplies added. A closed
gate takes 0.60 fJ per cycle, and the 2.36 fF of its clock pin add 1.3 uW of
switching to the net that feeds it. The 20 macro gates and about 117
register gates therefore take less than 0.5 mW even if every gate were open
in every cycle. The 20 macro gates add 20 x 0.262 = 5.25 um2 of cells
(0.972 x 0.27 um each in the cell LEF, the same as the Liberty area).

Macro gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 each macro clock pin has one BUFx12f, fed from the net that
feeds the nearest leaf buffer of the macro's region. An ICGx1 cannot drive
the pins itself. Its ``GCLK`` pin allows 46.08 fF, less than the 50 fF of a
register file's two pins, and its rising edge into one RAM pin of 25 fF takes
about 170 ps at TT and 250 ps at SS, against 60 ps allowed at a clock pin.
The macro gate therefore drives the macro's buffers, one for a RAM and two
for a register file. Put ahead of the buffer at the 2.0 feed net, the gate
would add about 25 ps at SS. The latest insertion of release 2.0 is that of
``scan_clk`` at the CP buffer banks in shift mode at SS, 330.7 ps, which
leaves 19.3 ps. The gate therefore takes its clock one level earlier, from
the net that feeds the tree buffer which drives the 2.0 feed net. The gate
and the macro buffer then stand in place of that tree buffer and the macro
buffer of 2.0.

The delays below are the SLVT SS tables for a rising edge at 20 ps input
slew, with the macro buffer driving 28 fF (the pin and about 3 fF of wire)
at the slew that the first cell gives it. The tree buffers of 2.0 that drive
a macro's feed net are BUFx6f, BUFx8 and BUFx12f.

================================================= =========== =============== =============== ===============
First cell                                        Load        First cell      Macro buffer    Total
================================================= =========== =============== =============== ===============
2.0, BUFx6f tree buffer                           23 fF       32.3 ps         29.5 ps         61.8 ps
2.0, BUFx8 tree buffer                            23 fF       35.6 ps         28.9 ps         64.4 ps
2.0, BUFx12f tree buffer                          23 to 45 fF 24.6 to 33.1 ps 27.4 to 29.8 ps 51.9 to 62.9 ps
2.1, macro gate of a RAM (one BUFx12f)            3 fF        24.2 ps         28.4 ps         52.5 ps
2.1, macro gate of a register file (two BUFx12f)  6 fF        37.1 ps         31.2 ps         68.3 ps
================================================= =========== =============== =============== ===============

A RAM pin thus arrives up to 12 ps earlier than in release 2.0 and a register
file pin 4 to 7 ps later. Each macro pin must land within its region's
arrival range of release 2.0 (physical chapter), in which the macro pins
arrived at 304.2 to 330.7 ps in shift mode at SS. By the figures above every
pin does, except the IFFT front's twiddle table (305.5 ps in release 2.0, up
to 12 ps below its region's first sink) and the IFFT back's register file
(315.1 ps, up to 7 ps above its region's last sink). Even with those two, the
latest insertion stays at or below 330.7 ps and the skew under 38 ps. The
feed net of 2.0 loses one or two BUFx12f inputs (2.3 fF each) and the net
above it gains the gate's clock pin (2.4 fF), which moves the registers on
them by about 1 ps.

A register gate takes the place of a leaf buffer. The tree stage holds it
back while the regional tree is built, places it at the centroid of its
flip-flops, and feeds it from a buffer (BUFx16f) beside the driver of the
nearest leaf buffer's feed net, on the same input net as that driver. The
buffer and the gate then stand in place of the driver and the leaf buffer,
and the gate drives its flip-flops itself. An ICGx1 takes 60 to 80 ps into
16 flip-flops at SS, against 20 to 50 ps for a leaf buffer, so the register
gate is an ICGx4, which takes about 40 ps. Hung on the feed net itself, 10 to
20 gates loaded a net sized for its leaf buffers and took input slews of 85 to
185 ps. The insertion and skew limits of the clock distribution section hold
at every corner and mode.

Registers gated by synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis may gate only the registers of ``u_map_writer``, ``u_map_buffer``,
``u_perm_gen``, ``u_pilot``, ``u_ifft_front``, ``u_ifft_back`` and
``u_cp_buffer``, the units below the regional gates. A gate takes an enable of
at least 8 bits, and at most 16 bits stand behind one gate. Its test enable is tied low in synthesis and
joined to ``test_mode`` with the scan flip-flops. No gate instance name
contains ``_gate.``, so that ``u_*_gate.*/ENA`` in the func constraints
(group ``region_enable``) names exactly the four regional gates.

========================================= ==================================================
Registers left without a gate             Reason
========================================= ==================================================
always-on units (``dlm_axis_rx``,         on the ungated branch, which holds the input port
``dlm_config``, ``dlm_frame_sched``)      and the wake decision
synchronizers and reset synchronizers     must see every edge of their clock
output FIFO (entries and pointers)        launch the crossing to the DFE side, whose paths
                                          are bounded by one core_clk period without clock
                                          latency
regional enable registers                 one flip-flop and one inverter beside each gate,
(``dlm_frame_sched``)                     launched from a leaf of the always-on branch
registers on a port path (the ``s_axis``  must sit within 30 ps of the mean arrival, see
skid and main registers of                below
``dlm_axis_rx``, ``status_event_q``)
``dfe_clk`` domain                        has no regional gate
holding registers of ``u_map_writer``     each word drives the pins of all four banks, so
and ``u_cp_buffer``                       the 16 flip-flops of one gate spread over 30 to
                                          160 um, too far for a gate in place of a leaf
========================================= ==================================================

A port register behind a gate and a buffer for its 20 fF of clock pins
(ICGx1 at 20 ps input slew, 20.6 ps, then BUFx6f, 30.9 ps) would arrive about
52 ps later at SS, at about 340 ps or more. The mean arrival was at most
299.6 ps in release 2.0, and registers at ports must sit within 30 ps of it.
The same shift, about 29 ps at FF, would come off their hold slack.

Release 3.0 in a tall outline
-----------------------------

Release 3.0 is release 2.1 laid out anew for a slot that is taller than it is
wide. It is built from the source copy of 2.1 and keeps its function, its
909 ps, its clocks, modes, port names and budgets, and the edge of every pin
and the order of the pins along each edge. Its level is ``salamis_dlm_tall``.
The outline, the pin places, the macro places, the power grid and the clock
trunk are new.

Outline
~~~~~~~

The core of release 1.0 is 235.116 x 167.940 um (39,485 um2), or 3,110 sites
of 0.054 um by 870.8 rows of 0.27 um when turned on its side. Whole rows and
sites are needed, and the die keeps the margin of 2.16 um on each side.

=============================== ================= ============= =============
Outline (sites x rows)          Core (um)         Core (um2)    Die (um2)
=============================== ================= ============= =============
3,110 x 870                     167.940 x 234.900 39,449        41,208
3,110 x 872                     167.940 x 235.440 39,540        41,301
3,106 x 872                     167.724 x 235.440 39,489        41,249
=============================== ================= ============= =============

Only 3,106 sites by 872 rows keeps at least the core area of 1.0 and a die
of at most 41,300 um2. The die is 172.044 x 239.760 um, width to height 1 to
1.394 (1 to 1.404 for the core), and the settings give the outline as these
numbers.

Macro bands
~~~~~~~~~~~

Every macro is placed N or FN, with its pins on M4 along one long side, and
neighbours face each other across a pin channel. The north band holds the
four map banks at the north-west, near the input pins, and the eight
register files of the IFFT front's delay lines at the north-east, stage 1 in
the upper row and stages 2 to 4 in the lower row, each row two facing pairs.
The channels of the front's rows are 12 um wide, because each carries the
pins of four register files. The south band holds, from the east, the four
CP banks near the output pins, the IFFT back's register file and twiddle
table as a facing pair, and the permutation table and the IFFT front's
twiddle table as a facing pair. Each table's read ends in a register beside
its macro. The floorplan stage prints each band's width and stops if a band
is wider than the core.

=============== ================================================================ ==========
Band            Groups, with the 2 um halos at the core's edges                  Width (um)
=============== ================================================================ ==========
north           map banks 90.88, gap 6, front register files 61.44               162.32
south           corner 11.40, tables 24.72, gap 6, back pair 24.72, gap 6,       167.72
                CP banks 90.88
=============== ================================================================ ==========

The logic takes the rest. Data enter at the west, pass the map banks, run
east along the north band into the front's delay lines, come down through
the IFFT back in the middle and the south-west, and leave through the CP
banks at the south-east. The trial placement reports each region's density
and spread (runs chapter, run tall-trial).

Pins
~~~~

Each pin keeps its edge and its place in the order along that edge from
release 1.0. The places are picked evenly from slots on each edge's pitch
inside the edge's free spans, below or above that edge's clock pin.

====== ===== ================================== ============ =====================================
Edge   Pins  Clock pin                          Slot pitch   Free span
====== ===== ================================== ============ =====================================
west   44    ``core_clk`` at 119.88 um, the top 0.48 um (M4) 48 um below ``core_clk``
east   75    ``dfe_clk`` at 119.88 um, the top  0.384 um (M4) from the CP banks' halo (90.16 um)
                                                             to ``dfe_clk``
south  25    ``scan_clk`` at 11.0 um, tenth     0.48 um (M5) the south-west corner and the two gaps
             from the west                                   of the south band, 1 um clear of the
                                                             macros
====== ===== ================================== ============ =====================================

The east edge below ``dfe_clk`` has 77 slots for its 74 pins and the south
edge 26 slots east of ``scan_clk`` for 15 pins, so every pin fits at the
pitch given. A slot of 0.384 um is eight M4 tracks.

Shift-mode insertion
~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` mux stands 1 um inside the core at its pin's height,
119.88 um above the south edge. Any ``scan_clk`` pin on the south edge is
therefore at least 117 um from it, where release 1.0 had a leg of 95 um. With
a repeater every 110 um the leg takes two BUFx16f, about 64 ps at SS against
32.4 ps in 2.1, and shift mode would reach about 363 ps from 2.1's 345.4 ps.
The ``scan_clk`` pin therefore stands at the west end of the south edge, just
east of the first M7 band, and the pin buffer drives the 124.3 um leg to the
``core_clk`` mux alone (about 42 ps). The ``dfe_clk`` leg of 274.3 um keeps
its three repeaters and is balanced by the delay cells of the ``dfe_clk``
tree. The trunk from the west pin to the centre of the four regional gates
is about 14 ps shorter than in 2.1.

=========================================== =========== ================
Item at SS                                  2.1         3.0, estimated
=========================================== =========== ================
latest ``core_clk`` sink, func              312.7 ps    about 299 ps
``scan_clk`` leg less ``core_clk`` pin leg  32.7 ps     about 42 ps
latest ``scan_clk`` sink, shift             345.4 ps    about 341 ps
=========================================== =========== ================

Shift mode thus stays under 350 ps only while the latest ``core_clk`` sink
stays at or below about 308 ps. On the trial's first routed tree the shift
offset was 38.9 ps, and the latest sinks were the read word of the front's
first delay line (next section).

Delay-line read words
~~~~~~~~~~~~~~~~~~~~~

A delay line loads its 64-bit read word every second cycle, and synthesis
gates it in four groups of 16. A line of several register files selects the
word from all of them, so the flip-flops of one group lie between the pin
channels of its banks. In release 2.1 the group ``read_word[0:15]`` of the
IFFT back's delay line spread over 44 um and held the latest register of the
design, 312.7 ps in func at SS, 8 to 10 ps after compact groups on the same
feed. In 3.0 the back's line is one register file with its own channel, and
its read word arrived at most 287.7 ps in the trial. The front's first line
has four register files in two channels 30 um apart, and its read word was
the latest in the trial, 318.6 ps in func and 357.5 ps in shift mode at SS,
14 ps after any other sink. That read word therefore keeps its enable
multiplexers (``SYNTH_CLOCK_GATE_EXCEPT`` in the derivative's settings), and
its flip-flops hang on the leaves of the front's regional tree. The other
read words stay gated.

Budgets
-------

=============================== ===============================================
Item                            Estimate
=============================== ===============================================
cells                           always-on 3,000, map 9,500, IFFT front 11,000,
                                IFFT back 15,000, output 3,000, dfe_clk 1,500,
                                tree and repair 6,000 (about 49,000)
flip-flops                      about 11,000, of which about 500 always-on
map read                        SRAM clock-to-output 240 ps with derate, then
                                about 300 ps of wire and muxes to the
                                read-data register
input port                      570 ps from pin to the skid-buffer register
DFE output                      1.21 ns from the register to the pin
SLVT share                      at most 25% of cells, spent first on the clock
                                cells and the multiplier paths
=============================== ===============================================

Trial synthesis and placement of every ``TWIDDLE_MULTIPLIERS`` setting
(record "First full placement and the twiddle multiplier count" in runs/)
gave 36,386, 37,081 and 38,331 placed cells for 2, 3 and 4 multipliers, far
below the planned 50,000, with about 7,700 flip-flops and 5,600 um2 of
standard cells instead of 10,000. The setting is 4, the nearest to the plan,
and the planned size is corrected to about 38,000 placed cells before the
clock tree. Nothing was added or removed to reach a count. The smaller cell
area gives a derived outline of about 238 x 171 um at 52% utilization,
against the planned 260 x 186 um.

The RTL was frozen after the first routed pass, at commit ec61b4f, with a
die of 239.436 x 172.260 um (41,245 um2) and a core of 235.116 x 167.940 um.
The floorplan stage derives this outline from the frozen netlist at 52%
utilization and an aspect ratio of 1.4. Later RTL changes need a reason from
a report, a review or a failing test.

The figures measured on the layout replace these estimates in the results
table of the README, each with the run that made it.
