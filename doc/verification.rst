Verification
============

The block is verified at its ports against a bit-exact reference model. The
model and the top-level testbench are written from the interface chapter
alone. The model turns each run's packet stream into the exact output beats,
and the testbench drives the stream into ``salamis_dlm`` and compares every
output beat, in order, with its tag, first-beat marker and TLAST.

Reference model
---------------

The model (``model/dlm_model.py``) follows the interface chapter step by step:
the parser with its framing recovery, the configuration registers, table 0
and both twiddle tables, PUSC and FUSC mapping with guards and DC for every
FFT size, the pilot generator, preamble symbols, block floating point, the
IFFT stage by stage for ``TWIDDLE_MULTIPLIERS`` 2, 3 and 4, the output
scaling and the cyclic prefix. Each accepted symbol keeps a copy of its
carrier's registers and of the tables as they stood when its header was
accepted, which is what the ordering rules of the interface chapter make
visible at the ports.

``python3 model/dlm_model.py --selftest`` runs the model's own checks. They
compare the IFFT with NumPy's inverse FFT (which includes the division by
N) for every size and grouping, confirm the two twiddle values that the
interface chapter quotes, check the pilot generator against an independent
shift register, count data, pilot and zero subcarriers for every size, mode
and parity, and exercise the parser. One check feeds the IFFT a twiddle
table with cosine and sine swapped and passes only if the comparison fails.

The model's IFFT can also count the parts that each saturation of a half
difference or a rotation catches. With correctly loaded tables, full-scale
input on the axes reaches no limit, as the interface chapter states. With
tables of (-32,768, -32,768), which gain up to 1.4, the same input must
reach them, and the self-test checks both.

The largest error over the three groupings, with random full-scale input:

====== ===================
N      Largest error (LSB)
====== ===================
128    2.6
256    2.6
512    2.8
1,024  3.0
2,048  3.3
====== ===================

Map-buffer bank runs
--------------------

``python3 model/dlm_model.py --bank-runs`` prints the longest run of
consecutive generator reads on one map-buffer bank. The generator walks the
subcarriers in IFFT input order and reads one payload sample for each data
subcarrier, from word sample/4 in bank word mod 4. The table covers every
offset and both pilot patterns.

====== ===== ========= ========= ======= ======= =========
N      Mode  identity  reversal  random  stride  any table
====== ===== ========= ========= ======= ======= =========
all    PUSC  4         4         8       8       8
all    FUSC  4         4         8       8       8
====== ===== ========= ========= ======= ======= =========

A unit's three words lie in three different banks, so a run inside a unit
is at most 4. A run crosses a unit boundary only when the last data
subcarrier of one unit and the first of the next are adjacent in the walk
(PUSC with an even symbol number, FUSC with an odd one) and their logical
units differ by 2 modulo 4. The bound over any table is therefore 8, and the
stride table (even units, then odd) reaches it at every boundary. Every run
but resets and symbols reaches a run of 8 in its own cases.

Cases
-----

``python3 model/gen_cases.py`` writes one folder per run under
``tests/cases/`` and prints, for each run, its symbols, beats, expected
status pulses and longest bank run. The output is the same on every call.
It stops with an error at a symbol that would be sent while START_LEAD lies
above the top of the window for the symbol's size (output unit chapter,
Start lead), at the run's dfe_clk and the core_clk period given. Each folder
holds four files that ``$readmemh`` reads.

================ =========================================================
File             Contents
================ =========================================================
``params.hex``   run parameters, one 32-bit word per line (below)
``stimulus.hex`` one 64-bit operation per line
``symbols.hex``  one 64-bit record per expected symbol, in header order
``beats.hex``    the 64-bit data of every expected beat, symbol after symbol
================ =========================================================

===== ==============================================================
Word  Parameter
===== ==============================================================
0     operations in ``stimulus.hex``
1     expected symbols
2     expected beats
3     expected ``status_event[0]`` pulses
4     expected ``status_event[1]`` pulses
5     dfe_clk period in ps
6     run flags: 1 count status pulses, 2 TVALID continuous inside a
      symbol, 4 random start, 8 output rate, 16 symbol overhead, 32
      idle window
7     watchdog in microseconds
8     core_clk cycles of quiet checked after the last symbol
===== ==============================================================

A symbol record holds the index of its first beat in bits 63:32, its beat
count in bits 31:16, its core-reset epoch in bits 15:8 and its tag in bits
5:0. The epoch counts the core resets before the symbol's header.

Bits 63:60 of an operation give its kind.

===== =============== ==========================================================
Kind  Operation       Fields
===== =============== ==========================================================
0     end             wait for every expected symbol, then the quiet time
1     beat            31:0 TDATA, 39:32 TUSER, 40 TLAST, 54:48 idle cycles
                      before it; flags 59 not modelled, 58 header of a symbol
                      that completes, 57 discarded, 56 aborts a packet, 55
                      completes a symbol, 47 aborts a second packet (release
                      1.3)
2     idle            31:0 core_clk cycles with TVALID low
3     frame strobe    31:0 cycles high
4     core reset      47:32 phase in thousandths of a period, 15:0 length in
                      core_clk cycles
5     DFE reset       47:32 phase, 15:0 length in dfe_clk cycles
6     wait for beat   39:16 expected symbol, 15:0 beat, then 55:48 dfe_clk
                      cycles
7     wait for done   31:0 symbols, then 47:32 core_clk cycles
8     mark            1:0 mark number, recorded as a time
9     checks on       start checking after a random start
10    watch           15:0 longest hold of TREADY low allowed, 0 for none
11    wait for frame  31:0 core_clk cycles after the last frame strobe
12    hold            31:16 beats, 15:0 cycles of TREADY low that those beats
                      must see in all
===== =============== ==========================================================

Testbench
---------

``tb/salamis_dlm_tb.sv`` holds the design once, as ``dut``, and selects its
run with ``+test=NAME``. core_clk takes its period from ``+period_ns`` and
dfe_clk from the run's parameters (2.790 ns, or 1.750 ns in back_to_back),
with an offset of 0.37 ns so that the two clocks drift through every phase.
Inputs change a quarter of a core_clk period after the rising edge. TREADY,
TVALID and ``status_event`` are sampled at 0.95 of the core_clk period and
the DFE port at 0.8 of the dfe_clk period, so each sample is the value that
the next rising edge captures. Resets are asserted at phases up to 0.85 of a
core_clk period and 0.7 of a dfe_clk period, which keeps every assertion
before the sample of its own cycle. Both resets are held low for the first
20 core_clk and 10 dfe_clk cycles of every run but resets, which starts with
random traffic and checks nothing until both resets have been asserted.

The output checker takes every valid beat. A first beat must be the first
beat of the next expected symbol, and every later beat must follow it with
the expected data, tag, bit 6 at 0, bit 7 at 0 and TLAST on the last beat
only. A beat outside a symbol, an extra symbol, a symbol that ends early or
a missing symbol fails. Where the run sets flag 2, TVALID must stay high
from a symbol's first beat to its last. The checker also fails on
``status_event[2]``, on TREADY high while ``core_rst_n`` is low, on TVALID
high while ``dfe_rst_n`` is low, on unknown control outputs after reset, on
a run that goes 30 us without a transfer on either port while symbols are
still due, and on the run's watchdog. It also checks the four regional
clock gates in every cycle, as described under Region gates below. The last
line is ``BENCH PASS`` or ``BENCH FAIL``.

Each beat that the model marks as discarded or aborting is queued with the
cycle of its handshake. Each ``status_event[0]`` or ``[1]`` pulse takes the
oldest entry of its queue and must come two cycles or more after that beat.
The exact delay is not checked, because a pulse may wait behind beats in the
input buffer, which the testbench cannot see. The longest delay is printed.
At the end both queues must be empty and the counts must equal the model's.

After every rising edge of ``core_rst_n``, TREADY must stay low through the
first two core_clk edges and be high after the third.

A hold operation counts the cycles in which the next beats wait with TVALID
high and TREADY low, and the total must equal the expected count exactly.
The gating run uses it for the restart of a stopped map region.

Resets are checked as follows.

* A DFE reset loses the symbol whose first beat has been seen and whose
  last has not. If no symbol was in progress, the next symbol may be lost
  instead, provided its packet was complete when the reset arrived, since
  its first beats may have left the crossing FIFO in the cycles before the
  reset reached the synchronizer. Any other symbol must appear whole.
* A core reset loses every symbol whose header came before it. The symbol
  in progress at the DFE port may go on for 8 dfe_clk cycles and then stop,
  with or without TLAST. After those 8 cycles no beat of an earlier symbol
  may appear.

Region gates
------------

In every run, the testbench checks each of the four regional clock gates in
every cycle. It checks the enable at the gate and the edges that the gate
passes. The rules are those of the control unit chapter (Region gating at
the ports), and the gate probe below delivers the values. The gates are
sampled once a cycle, at the core side's sampling point, 0.95 of the period
after the edge. At that point the sample holds the enable that the gate's
latch takes for the next edge.

The testbench follows the frames from the ports. A rising ``frame_strobe``
starts a frame two cycles later, and the frame's length comes from the
DOWNLINK_LENGTH writes that the testbench itself sends. A core reset clears
both. A write acts within two cycles after its beat leaves the input buffer,
which the testbench cannot see. So the frame is not judged in the 8 cycles
after the handshake of such a write.

Activity at the ports is any of the following:

* a beat offered or taken at the input,
* a data or table packet between its header and its beat with TLAST,
* an accepted symbol whose last beat has not yet left and was not lost to
  a reset,
* a beat at the DFE port,
* either reset pin low.

============== ===============================================================
Check          Fails when
============== ===============================================================
gate           a region takes an edge after a cycle with its enable low,
               misses one after a cycle with its enable high, or takes two
               edges in one cycle
downlink       an enable is low in a cycle of the downlink
core reset     an enable is low from the second edge with ``core_rst_n`` low
               through the second edge after it rises
wake           a header finds the block idle in the uplink, and the enable
               of its packet's region is not low through edge h + 1 and
               high from edge h + 2; or, for a symbol, the enables of the
               other three regions are not low through edge h + 3 and high
               from edge h + 4. Cycles of a downlink that starts in the
               meantime are left out.
packet         an enable that such a packet raised falls before the
               packet's last beat is taken
symbol         the output region's enable is low between edge h + 4 of such
               a symbol's header and the first beat of the symbol at the DFE
               port
stop           an enable is high in the uplink once four samples have
               passed since the last activity at the ports, and 10
               ``dfe_clk`` plus 13 ``core_clk`` cycles have passed since
               either reset pin rose
============== ===============================================================

Counted from the sample of the last beat taken, the fourth sample is the
cycle after edge h + 3, so the stop check is the specification's "from the
third edge". For the DFE port, the count starts at the first core sample
after the beat's own sample, so the check can be one cycle later than the
rule. Packets are followed from the header to the beat with TLAST. The
malformed packets that run late are sent only in runs without an uplink,
where the downlink rule governs.

Each run prints one line on its gating. The line gives the cycles that each
region spent stopped, the cycles judged with work, the cycles in the uplink
and those of them judged idle, and the headers that found the block idle. A
run that reaches the uplink and never finds the block idle there fails, so
the stop check cannot pass by never applying. In the gating run the regions
are stopped for 6,975, 6,048, 5,601 and 2,677 cycles, and 2,287 of 10,398
uplink cycles are judged idle.

Gate probe
----------

The testbench may not reach inside ``dut``, so the gates report themselves.
The sign-off configuration names ``tb/cells/ICGx1_ASAP7_75t.v`` in its
``[sim]`` table as ``models``. Those are the modules that replace the cells
of their names in the RTL and in netlists, in the bench, coverage, mutant
and gate-level runs alike. The file holds the package ``dlm_gate_probe`` and
the model of ``ICGx1_ASAP7_75t_R``, which the RTL and the synthesized
netlist use. It also holds ``ICGx1_ASAP7_75t_SL``, the flavour in the routed
netlist, which instantiates the same model.

The model is the kit's Liberty function and nothing more. IQ follows ENA |
SE while CLK is low and holds while CLK is high, and GCLK = CLK & IQ. The
model writes them as one ``always_latch`` and one assignment. That is the
sign-off command's own model, derived from the Liberty statetable when no
model is named, with its four rows merged into one. So the gates behave as
before in every flow.

Beside that function, each instance finds its region in its own instance
name (``%m``), by the name of its wrapper: ``u_map_gate``,
``u_ifft_front_gate``, ``u_ifft_back_gate`` or ``u_output_gate``. That name
appears in every form of the design:

* in the RTL's hierarchy (``salamis_dlm_tb.dut.u_map_gate.u_cell``),
* in the flattened, escaped names of both netlists
  (``\u_map_gate.u_cell``),
* in the instances that the gate-level flow renames
  (``u_u_map_gate.u_cell``).

The instance copies its ENA level into the package, counts the rising edges
of GCLK there, and counts itself among the gates of its region. The
testbench fails unless each region has exactly one gate, so a renamed
instance cannot switch the checks off. The counts are declared with initial
values of 0, which the random and all-ones starts of the gate-level and
mutant runs leave alone. In any case, the testbench works only on
differences between counts.

The package sits in the model's own file because every other place fails
somewhere:

* The sign-off command also builds the RTL alone with the models, to list
  the ports and to find code that constants switch off. An upward reference
  from the model to a testbench signal does not elaborate there. Verilator
  stops with "Can't find definition of scope/variable" for the bench's top.
* A package in a testbench file would be missing from those builds as well,
  so the model's reference to it would not elaborate either.

In the model's file, the package comes with the model into every build,
ahead of the design and the bench. The bench reads it as
``dlm_gate_probe::``, which is no reference into ``dut``: the design check's
``bench/inside`` item passes. No DPI, file or parameter override is used.

``make gating-probe-fails`` shows that the checks reject a bad design. It
builds the bench with Verilator on ``tests/cases/gating/salamis_dlm.v``,
the RTL's top with the output gate's enable tied to 1. The build uses the
probe model, the kit's Verilog models of the clock mux cells and the
project's macro models, and the target expects the gating run to fail with
"the output region still runs". On the current RTL the run fails at 9,851
ns, 4 cycles after the block goes idle in the uplink. The uplink, resets
and workload runs fail the same way.

Gate model proof
----------------

``make gate-model-check`` proves that the model computes the kit's cell. The
kit's function is read from its sequential Liberty files where they lie, the
statetable and the GCLK function of each cell (table below). Both cells say
that IQ takes ENA | SE while CLK is low and holds while CLK is high, and
that GCLK = CLK & IQ. ``scripts/gate_model_check.py`` writes each statetable
as a reference module into the build folder. It refuses a table with a
combination that no row covers or that two rows give different values. The
kit's Verilog model is no alternative, because it is a table primitive on
timing-check nets that neither synthesis nor the prover reads.

======================== ========================================= ==============================
Model cell               Kit's cell and library                    Instance names
======================== ========================================= ==============================
``ICGx1_ASAP7_75t_R``    ``ICGx1_ASAP7_75t_R``, SEQ RVT at TT      ``u_cell``, ``u_map_gate``,
                                                                   ``u_ifft_front_gate``,
                                                                   ``u_ifft_back_gate``,
                                                                   ``u_output_gate``
``ICGx1_ASAP7_75t_SL``   ``ICGx1_ASAP7_75t_SL``, SEQ SLVT at TT    the same
======================== ========================================= ==============================

The prover cannot read the probe package either. So synthesis elaborates the
model file as it is into a flat reference netlist, in which the probe drives
no pin and is left out. Synthesis also runs the probe's initial block and
fixes the region from the instance name. Each cell is therefore elaborated
under the plain name ``u_cell`` and under each of the four region names, ten
proofs in all, so that a GCLK that depended on the region would be caught.

Each proof is a miter in SBY with the k-induction engine on Yices. A step of
the proof is an instant at which any input may change, and a latch passes
its input in a step with its enable high and holds otherwise. The two
latches start from one free value, the inputs are free at every step, and
GCLK is the only output compared. Induction at depth 4 closes every proof,
so GCLK is equal for every input sequence from every start value of the
latch. A proof that differs exits 1 and prints the input sequence that
shows it. One that ends undecided, with a tool error, or with other than
one latch in the model exits 2. Either fails the target.

The equivalence checker was tried first. It pairs no register with the
kit's clock gate and passes only with free registers and its control rule
off, under which glitches on clocks are not looked for.

``make gate-model-check-fails`` runs the same proofs on
``tests/cases/gate_model/ICGx1_ASAP7_75t.v``, a copy of the model whose
latch takes ENA alone. Every proof finds the difference, and the target
expects the line for each cell, such as "FAIL ICGx1_ASAP7_75t_R as
u_map_gate: GCLK differs from the kit's cell after CLK ENA SE = 001, 100:
the model gives 0 and the kit 1".

Runs
----

============ ==============================================================================
Run          Covers
============ ==============================================================================
workload     the sustained 20 MHz load at nominal clocks: table loads, configuration, a
             frame strobe, a preamble symbol for 32 antennas and two data symbols for 32
             antennas (96 symbols of 2,048 points, PUSC, 64-QAM with 4/3 pilots, random
             permutation) and the start of the uplink; ``FIGURE output_msps``, and
             ``FIGURE burst_start_ns`` and ``FIGURE burst_end_ns``, the full-load
             window for power
carriers     two 1,024-point carriers with tags alternating between them, carrier 0 PUSC
             and carrier 1 FUSC, with their own offsets, segments, amplitudes, output
             shifts, permutations (random and reversed) and preamble bits
sizes        every size in PUSC and FUSC with even and odd symbol numbers, offsets beyond
             U, a preamble at every size and segment, and register corners (size codes 5
             to 7, segment 3, amplitude bit 15, unused addresses, the other carrier)
back_to_back dfe_clk at 1.750 ns, eight 2,048-point symbols back to back with START_LEAD
             2,336, then eight 512-point symbols with 600 and a 128-point and a 256-point
             symbol with 160; ``FIGURE symbol_overhead_cycles``
config       a zone change (PUSC to FUSC with a new offset and gain) and loads of table 0
             and of both twiddle tables (perturbed by up to 2 LSB) while symbols are queued
             and in flight; earlier symbols keep their settings and tables
malformed    beats before any header, early and missing TLAST, a header inside a packet,
             types 0, 4, 9 and 15, table 3, a late configuration write and preamble, TLAST
             on a data header, a table load cut by a header, then three truncated symbols
             followed by 12 symbols, with random TVALID gaps; exact pulse counts; release
             1.3 adds a write to every unused configuration address, described below
gating       a frame with a 6,144-cycle downlink, a packet across its end, a data packet, a
             configuration write, a table load and a preamble in the uplink; TREADY low at
             most two cycles at a time once every region is idle, exactly one cycle for the
             data packet that finds the map region stopped, none for the table load in the
             uplink and none for a data packet in the downlink of the next frame; at the
             gates, the data packet, the table load of table 0 and the preamble find the
             block idle and wake their regions at exactly the edges of the control
             chapter, and every region stops each time the block goes idle
uplink       an uplink with every region idle and no traffic for 8 us between two frames;
             ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, the idle window for power
resets       random start (300 garbage beats, each shown for one cycle whether taken
             or not, since TREADY may stay low before the first reset), core reset alone in mid-traffic and mid-packet with a beat taken
             in the first cycle of TREADY, DFE reset alone in mid-symbol and in the uplink
             after 128-point symbols, both together, each at several phases and at the
             minimum lengths, and in each of six consecutive cycles around a symbol
             boundary of the crossing
bfp          full-scale QPSK with every \|I\| + \|Q\| at 32,767 in PUSC and FUSC, a
             64-QAM pattern with 4/3 pilots that peaks after the W8 rotation at bins 300,
             812, 1,324 and 1,836, a peak of 32,768 and samples at -32,768 (shift -1),
             tiny and zero inputs (shifts 14 and 15), the pilot as the peak, output
             saturation with gain 15, a full-scale preamble, every shift from 3 to 13 at
             128 points, and 512-point symbols on the axes with tables 1 and 2 at
             (-32,768, -32,768), chosen by the model so that the rotations saturate high
             and low in both parts and the half differences saturate in both parts
symbols      32 antennas over symbol numbers 0 to 4, with antenna 7 of symbol 3 cut short;
             every later symbol keeps the pilot pattern of its own number
conjugate    release 1.1 only: both carriers at once with different CONJUGATE settings,
             writes of the bit between symbols while symbols of the old setting are in
             flight, preambles with it set, a scaled Q of exactly -32,768 (leaves as
             32,767), Q limited from 32,768 to 32,767 (leaves as -32,767), Q of 20,000
             at one shift of gain limited high and low, a high-gain symbol at the limits
             about 640 times, and a core reset in mid-traffic with the bit set, after
             which symbols leave unconjugated
============ ==============================================================================

Release 1.1 runs the twelve runs above on the patched RTL and its netlists,
from the patched copy of the bench and cases. Its sizes case writes 0xC7 to
carrier 0's CARRIER_CONTROL where release 1.0 writes 0xE7, because bit 5 is
CONJUGATE from release 1.1. Every other case of release 1.0 is used byte for
byte, with its expected output unchanged. An unlimited scaled Q of exactly
+32,767 can't occur: without gain the IFFT output stays below full scale by
the share of used subcarriers, a negative gain halves it, and a positive gain
makes it even. The value reached by limiting from 32,768 stands in for it.

Release 1.2 has the function and the design description of release 1.1. Its
sign-off ran the bench, coverage and mutant checks again on the same patched
RTL, with the figures of 1.1 in the release run of 1.2 (release-1.2): 100% of
lines, 655 of 656 branches, and 29 of 30 and 20 of 20 mutants. The twelve runs
passed on its routed netlist (24 of 24 gate-level runs), and the scan shift
script shifted every chain of that netlist, with the eleven registers that
release 1.2 stitched. The spare cells drive nothing and are not exercised.

Release 1.3 keeps the twelve runs, from its own copy of the bench, model and
cases, and extends the malformed run. The model aborts a configuration write
to any of the 242 addresses without a register and gives each beat a count of
the packets that it aborts. The generator sets flag 47 for a second abort.
After the traffic of release 1.1, the malformed run of 1.3 reloads table 0
and, with no TVALID gaps from there on, writes every unused address once with
TLAST, 20 of them back to back and the rest in runs of 1 to 12 between queued
symbols. It also cuts three symbols and four table loads with misaddressed
headers, sends two misaddressed writes without TLAST, and asserts three core
resets (phases 0.3, 0.6 and 0.85) in the cycle that decides a misaddressed
write. Every register is written with a value that the symbols, the
dropped-symbol check (a lost START_LEAD drops symbols) or the stop check of a
frame show. The copy's generator (``make ECO=address BUILD=build/address
RELEASE_BUILD=build/spares eco-source``) writes the malformed run with 281
expected abort pulses over 90 symbols, 13 of them from the traffic of 1.1,
whose write to 0x0B is now aborted too. It writes the sizes run with 3 abort
pulses, and that run is otherwise unchanged. In the bench check below, the
malformed run saw all 281 pulses, eight beats among them with two.

The bench of release 1.3 queues a second abort of one beat and fails
unless its pulse comes in the cycle after the first. It also fails on any
``status_event`` bit from the first core_clk edge after ``core_rst_n``
falls. A core reset clears the frame that the bench follows at once, while
the enables rise only at the reset's edges, so the reset's rule replaces the
downlink's while the reset acts. The first of the three resets in the
malformed run is asserted in the uplink with every region stopped, which
needs that rule. In the bench, coverage and mutant checks of ``make
ECO=address BUILD=build/address RELEASE_BUILD=build/spares bench-check``,
all twelve runs passed on the patched RTL, with 1,077 of 1,077 lines, 655 of
656 branches, and 29 of 30 and 20 of 20 mutants caught (the survivor is the
output scaling constant). None of the drawn mutants fell in the new logic.
The same checks of release 1.1 (``make ECO=conjugate BUILD=build/eco
RELEASE_BUILD=build bench-check``) gave the same figures.

Figures
-------

``FIGURE output_msps`` is the number of output samples divided by the time
from the first valid beat to one dfe_clk period after the last, over the
downlink burst of the workload run. A continuous burst at 2.790 ns gives
716.85.

``FIGURE symbol_overhead_cycles`` is the largest start-to-start interval at
the generator, minus N, over every pair of consecutive symbols of one size in
the back_to_back run. For release 2.0, at 909 ps, it is taken with dfe_clk at
620 MHz or faster, because a slower output can't drain a symbol of N + N/8
samples in N + 32 cycles. The grade's back_to_back case runs dfe_clk at
1.600 ns (625 MHz). The generator cannot be seen, so the interval is taken
at the input. In a back-to-back stream the packet of symbol j + 2 is held
until the generator releases the slot of symbol j with its last read, which
comes a fixed number of cycles after that symbol's start. The beat that ends
the hold (a hold of 4 cycles or more within the packet's first 8 beats) is
therefore taken a fixed time after the start of symbol j, and the interval
between those beats of two packets is the start-to-start interval of the
symbols   two places earlier, exact in core_clk cycles. The last two symbols
(128 and 256 points) let the input time the last pair of 512-point symbols.
The interval between the first output beats of the same two symbols is
printed beside each pair as a cross-check and differs only by the
quantization of the crossing, up to one dfe_clk period.

``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` bound the uplink run's
idle window. It starts 600 core_clk cycles after the end of the downlink,
once every symbol has left, and lasts 8,000 cycles, during which no input
arrives.

Readings of the interface chapter
---------------------------------

Where the interface chapter leaves a choice, the model and the testbench
take the reading below.

* A packet that runs late is aborted at its expected last beat. That beat
  raises ``status_event[1]`` only, and each following beat up to the next
  header raises ``status_event[0]``.
* A header of an unknown type, or a table load of table 3, raises
  ``status_event[0]`` for the header and for every beat after it up to the
  next header, and no ``status_event[1]``.
* A configuration write or a preamble without TLAST runs late at its header.
* "The DFE output stops within a few dfe_clk cycles" is checked as 8 cycles.
* A DFE reset loses at most one symbol, as described above.
* A table load with TLAST on its header, and a header that both ends a
  packet and runs late itself, are not generated, because each would need
  two rulings. From release 1.3 the interface chapter rules the second
  (two pulses one cycle apart), and the malformed run of 1.3 sends it. No
  table load that it cuts there waits for its table, which would delay the
  second pulse. The run ``cut_load`` (below) covers that case.
* The one-cycle hold of a data header that finds the map region stopped is
  checked as one cycle of TREADY low in all over the packet, sent with no
  gaps. The input buffer takes the header and the beats after it before the
  hold reaches TREADY, so the low cycle falls on a later beat of the packet.
* A header that arrives in the cycles between a frame strobe and the start
  of its frame is not checked for a hold.

Table loads cut while they wait
-------------------------------

The run ``cut_load`` is not among the sign-off runs. It queues three
512-point symbols before each of five table loads, so that the load's first
word waits for its table, and cuts the load with a configuration write to an
address without a register (0x06, 0x1F, 0x2A, 0x7E and 0xFF). The loads are
one word of table 0, one of table 1, one of table 2, three words of table 0
and a header of table 0 alone, and their words are written as they already
stood. A sixth load is cut by a write to OUTPUT_SHIFT, which takes place once
the word has been written. The generator of the 1.3 copy writes the run with
25 symbols and 11 abort pulses, two of them from each of five beats.

``make cut-load`` runs it with ``scripts/bench_runs.py`` on the 1.3 copy at
1.0 ns and on the grade's copy at 0.909 ns. Both runs sent every symbol whole
and saw all 11 pulses, and both ended in BENCH FAIL with three errors, one
for each load of one word:

========= ================================================================
core_clk  Second pulse of the pair, in cycles after the first
========= ================================================================
1.0 ns    1,393 (table 0), 1,801 (table 1), 1,938 (table 2)
0.909 ns  1,466 (table 0), 1,862 (table 1), 2,013 (table 2)
========= ================================================================

The testbench of release 1.3 fails a second pulse that does not come in the
cycle after the first, while the interface chapter allows it later as long as
the cut load's last word waits. A copy of the bench with a monitor bound to
the parser showed that each of these pulses comes in the cycle after that
word is written, and that the word had waited since the header that cut the
load reached the parser. The load of three words, the header alone and the
write to OUTPUT_SHIFT raised their pulses as the rule states, the pairs one
cycle apart, although the first word of the three waited as well. The target
therefore passes only when the runs fail with exactly those three errors and
the counts above. The behaviour meets the interface's rule in 1.3 and 2.0,
and the released testbench can't judge this case.

Coverage
--------

Line and branch coverage is collected over all eleven runs, with the
instances of a module counted as one. The figures are from the coverage
check of the mutant command below. The gate checks add nothing to the RTL's
points, and the commit before them gives the same counts with signoff 1.6d.

========= ================ =========
Measure   Covered          Share
========= ================ =========
lines     1,066 of 1,066   100 %
branches  653 of 654       99.8 %
========= ================ =========

On the patched RTL of release 1.1, with its twelve runs, the release run of
1.1 (release-1.1) covered 1,077 of 1,077 lines and 655 of 656 branches. The
branch that is not reached is the same as in release 1.0.

The branch that is not reached is the scan side of the reset synchronizer,
which takes the reset straight from the pin while ``test_mode`` is 1. The
testbench holds ``test_mode`` at 0, as functional operation requires. Since
an input can reach that branch, it is not excluded.

Mutants
-------

Both draws of mutants are run on the RTL as synthesis reads it. A mutant
that a proof shows to change no output is replaced by another, and is
counted under "proved" below. The figures come from ``signoff run
signoff/salamis_dlm.toml --only coverage,mutants -j 4 --out
build/signoff/mutants``, with the region gate checks in the testbench. The
whole sign-off run of release 1.0 (run release-1.0) drew the same mutants and
gave the same figures: 29 of 30 and 20 of 20 caught, 100% of the lines and
653 of 654 branches.

============ ======= ====== ====== =========
Draw         Caught  Total  Proved Survivors
============ ======= ====== ====== =========
all modules  29      30     2      1
control      20      20     0      0
============ ======= ====== ====== =========

On the patched RTL of release 1.1 the release run of 1.1 drew 30 and 20
mutants and caught 29 and 20; the survivor is the same output scaling
constant, and no mutant of either draw fell in the new logic (see Mutants of
the release 1.1 logic).

The one survivor of the current draw is the output scaling constant below.
The output region's clock gate enable survived the draws before the gate
checks and is now caught. Every survivor seen so far was answered as
follows.

``frame_start`` stuck at 0 in the frame scheduler
  Frames never start, so the block never enters the uplink. The only sign
  at the ports is the missing hold of a data header that finds the map
  region stopped. The gating run now checks that hold, and catches the
  mutant.

Bit 0 of the constant -32,768 inverted in the imaginary limit of the output scaling
  Synthesis reads the constant as the 16-bit word 0x8000, so the compare
  becomes ``scaled_im < -32767``. It differs from the original
  only for a scaled value of exactly -32,768, for which the original passes
  the value through and the mutant substitutes 0x8000, which is the same
  word. The output is therefore equal for every input, and the mutant is
  equivalent.

Enable of the output region's clock gate stuck at 1
  The output region then also runs while it is idle in the uplink. Its
  extra edges only reload data registers whose valid flags are low, so
  no data port shows the mutant. It was once argued equivalent at the
  ports for that reason. That argument missed the requirement that the
  scheduler stops every idle region in the uplink. The gate checks now
  test that requirement at the gates. The mutant (``region_enable_q[3]``
  stuck at 1 at pin ENA of ``u_output_gate.u_cell``) is caught by the
  uplink run, which fails with "the output region still runs ... after the
  block went idle in the uplink". The gating, resets and workload runs
  fail on it in the same way (``make gating-probe-fails`` and its copy of
  the RTL).

Lost reset of ``valid_b`` in the generator's address pipeline
  Without its own reset, ``valid_b`` still takes ``valid_a``, which the
  reset clears, so it is clear one edge later than in the design. A core
  reset lasts at least 16 cycles and is released through a two-stage
  synchronizer, so the reset reaches the generator for far more than two
  edges, and the map region's clock runs through it because the scheduler
  forces every region enable on in reset. A region that was stopped when the
  reset came had ``valid_b`` low already. Only the generator's busy flag
  reads ``valid_b`` while the reset is asserted, and the region enables and
  the parser ignore it then. From the end of the reset on the state equals
  the design's, so no port can show the mutant, and it is equivalent in
  functional operation.

Mutants of the release 1.1 logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's two draws over the patched RTL of release 1.1 placed
none of their 50 mutants in the conjugation logic, so that logic has mutants
of its own. ``make eco-mutants`` plants each one as a text substitution in a
copy of the patched RTL. A substitution must match exactly once, and only in
a line that the RTL patch adds or changes, or the target stops. Each copy is
built in Verilator with the patched testbench and the models that ``make
gating-probe-fails`` uses. The runs listed for the mutant are then tried in
turn until one fails. A mutant is caught when a run prints BENCH FAIL,
crashes, ends without BENCH PASS as its last line or runs longer than 60 s.
The unmutated copy must first pass the conjugate, resets and sizes runs. The
target exits with 1 when a mutant survives and with 2 when a copy cannot be
built or the unmutated copy fails.

All twelve mutants are caught by the conjugate run (``make eco-mutants`` on
commit a3bff70, 60 s with eight copies built at a time). The last column
gives the first output beat that differed from the model.

=================== ============================================================= ============================
Mutant              Change                                                        First wrong beat
=================== ============================================================= ============================
config_lost_reset   ``conjugate_q`` loses its reset                               symbol 41, after the core
                                                                                  reset, at 14,294 ns
config_bit_4        ``conjugate_q`` takes ``config_data[4]`` (MODE)               symbol 0 at 1,137 ns
writer_carrier_0    ``open_conjugate`` always takes carrier 0's bit               symbol 1 at 1,338 ns
generator_bit_held  ``walk_fields[33]`` held at 0                                 symbol 0 at 1,137 ns
pilot_wrong_bit     the pilot unit's ``conjugate`` takes ``walk_descriptor[32]``  symbol 0 at 1,137 ns
front_stuck         the IFFT front's ``conjugate`` never loads at ``in_first``    symbol 0 at 1,137 ns
back_queue_held     ``queue_conjugate`` always written with 0                     symbol 0 at 1,137 ns
back_write_pointer  ``scale_conjugate`` read at ``write_pointer``                 symbol 1 at 1,338 ns
back_output_held    ``out_conjugate`` never loads at ``scale_first``              symbol 0 at 1,137 ns
output_unlimited    ``negated`` is ``16'd0 - in_quadrature``, without the limit   symbol 6, beat 42 (Q of
                                                                                  -32,768), at 2,459 ns
output_ignored      ``in_conjugate`` ignored                                      symbol 0 at 1,137 ns
output_negates_i    I negated instead of Q                                        symbol 0 at 1,137 ns
=================== ============================================================= ============================

``make eco-mutants-fails`` shows that a survivor fails the check. It plants
the negation rewritten as ``~in_quadrature + 16'd1``, which changes nothing,
and expects the target to report it as surviving the conjugate run and to
exit with 1. On the same commit it did so in 25 s. Both targets are part of
``make ci``.

A lost reset of the pilot unit's ``conjugate``, of the IFFT front's
``conjugate`` or of ``out_conjugate`` in the IFFT back is not in the set,
because each is equivalent in the same way as the lost reset of ``valid_b``
above. Each register is loaded at its symbol's first sample on the edge that
also loads the tag, so a value left from before a core reset is never read
for a valid sample. The output region's input register does take a stale
``out_conjugate`` while no sample is valid, but such words are never written
into the FIFO.

Mutants of the release 1.3 logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make address-mutants`` plants the mutants below in the lines that
``eco/address/rtl.patch`` adds or changes. It runs in the same way as
``make eco-mutants``, with ``--set address``, on the 1.3 copy and its bench,
with four copies built at a time. The unmutated copy must pass the malformed
and sizes runs. All thirteen mutants are caught by the malformed run in
164 s. ``make address-mutants-fails`` plants ``<= 4'd5`` rewritten as
``< 4'd6`` and expects it to survive the malformed run, which it did in 33 s.

=================== ================================================ ===========================================
Mutant              Change                                           First failure in the malformed run
=================== ================================================ ===========================================
field_shifted       address taken from bits 22:15                    pulse with no aborted beat, 1,109 ns
offset_6_used       offset 6 of each carrier decoded as a register   pair pulses 100 cycles apart, 19,200 ns
offset_5_unused     OUTPUT_SHIFT of each carrier decoded as unused   pulse with no aborted beat, 1,117 ns
bit_5_ignored       bit 5 left out of the carriers' decode           pair pulses 7 cycles apart, 20,283 ns
carrier_1_unused    bit 4 decoded, so carrier 1 has no registers     pulse with no aborted beat, 9,086 ns
global_pair_wide    0x20 to 0x23 decoded as registers                pair pulses 100 cycles apart, 19,200 ns
global_pair_unused  0x20 and 0x21 decoded as unused                  pulse with no aborted beat, 1,109 ns
used_inverted       ``address_used`` inverted                        pulse with no aborted beat, 1,109 ns
every_write         every write with TLAST aborted                   pulse with no aborted beat, 1,109 ns
any_header          every header with an unused field aborted        pulse with no aborted beat, 6,541 ns
pulse_late          pulse from ``config_q`` and ``out_data_q``,      pair pulses 2 cycles apart, 18,463 ns
                    one cycle late
event_dropped       ``config_unused`` left out of ``event_abort``    23 abort pulses of 281, at the end
cut_dropped         ``table_cut`` left out of ``event_abort``        pair pulses 223 cycles apart, 18,685 ns
=================== ================================================ ===========================================

A ``config_unused`` that ignores TLAST (``header_beat & is_config`` in place
of ``config_start``) is not in the set. It differs only for a write without
TLAST, which ``header_abort`` already aborts in the same cycle, so the pulse
is the same.

Start lead probes
-----------------

The window of START_LEAD (output unit chapter, Start lead) is probed with
streams outside the released runs, which the case generator writes with
``--lead-probe NAME N LEAD`` and without its window check. At the nominal
dfe_clk a probe is the workload run's traffic at N points: a preamble and two
data symbols for 32 antennas, 96 symbols in a frame. With dfe_clk at
571.4 MHz or 625 MHz (``--dfe-ps``) a stream of one size never decides a start
while the claimed slot is still being written, because the generator keeps
two starts N + 32 cycles apart. The rows at 512 and 128 points are therefore
probed there with mixed streams (``--first-size 2048``), 12 groups of a 2,048-point symbol on
carrier 0 and three N-point symbols on carrier 1, 48 symbols in all.

``make lead-probes`` (``scripts/lead_probes.py``) writes two probes for each
row below, at the highest lead that passes and at the first that drops a
symbol. It writes them with the generator of the 1.3 copy into that copy's
case folder, and runs them through that copy's testbench from the project
root at 1.0 ns. It does the same with the grade's copy at 0.909 ns, from that
copy as ``make grade-bench`` does. A passing lead must end in BENCH PASS. A
dropping lead must end in BENCH FAIL with "status_event[2]: a symbol was
dropped" as its first error. The target fails on any other outcome, and on a
probe or testbench that can't be built or run. ``make lead-probes-fails``
claims a drop at a lead of 119 at 128 points, which passes, and expects the
script to report it.

The table is from a run of ``make lead-probes`` on a clean checkout, in which
all 30 probes gave the expected outcome in 110 s. The top is that of the
output unit chapter's window. Every passing lead at the nominal dfe_clk kept
716.85 Msps.

========= ========== ====== ====== ============== ==========================
core_clk  dfe_clk    N      Top    Highest lead   First drop
                                   passing
========= ========== ====== ====== ============== ==========================
1.0 ns    358.4 MHz  2,048  1,491  1,499          1,500
1.0 ns    358.4 MHz  1,024  756    757            758
1.0 ns    358.4 MHz  512    389    393            394
1.0 ns    358.4 MHz  256    206    211            212
1.0 ns    358.4 MHz  128    114    119            120
1.0 ns    571.4 MHz  2,048  2,368  4,094          none
1.0 ns    571.4 MHz  512    616    633            634 after a 2,048-point
                                                  symbol
1.0 ns    571.4 MHz  128    178    201            202 after a 2,048-point
                                                  symbol
0.909 ns  358.4 MHz  2,048  1,354  1,357          1,358
0.909 ns  358.4 MHz  1,024  687    691            692
0.909 ns  358.4 MHz  512    353    361            362
0.909 ns  358.4 MHz  256    187    195            196
0.909 ns  358.4 MHz  128    103    111            112
0.909 ns  625.0 MHz  2,048  2,355  4,094          none
0.909 ns  625.0 MHz  512    612    633            634 after a 2,048-point
                                                  symbol
0.909 ns  625.0 MHz  128    176    201            202 after a 2,048-point
                                                  symbol
========= ========== ====== ====== ============== ==========================

Every top lies 1 to 25 samples below the highest passing lead of its row,
apart from 2,048 points with the faster dfe_clk, where no lead drops. The
tops that releases 1.0 to 1.3 gave at 1.0 GHz were 1,495 and 761 at the
nominal dfe_clk, and 2,374, 622 and 184 at 571.4 MHz, so 761 lies above the
first drop at 1,024 points. An allowance of 4 cycles at 909 ps would end the
2,048-point window at 1,358, the first drop there. With the faster dfe_clk
the drops after a 2,048-point symbol come at the same leads at both periods.

Each probe runs at the testbench's one offset between the clocks, so other
phases of dfe_clk at the first decision are not probed. The lower ends of the
windows are run only at 909 ps, by ``lead_2048_low`` and ``lead_1024_low``.

Release 2.0 at 909 ps
---------------------

Release 2.0 is judged by the released testbench with the patches of 1.1 and
1.3, unchanged, at ``+period_ns=0.909``. The case generator writes the
grade's cases into the grade's copy with ``--core-period-ps 909``: the
released runs with the values that the specification derives for 909 ps,
the back-to-back run with dfe_clk at 1.60 ns, and four runs with START_LEAD
at each end of the grade's windows (``lead_2048_low`` at 395,
``lead_2048_high`` at 1,354, ``lead_1024_low`` at 213 and ``lead_1024_high``
at 687). The patched testbench reads every run from the case folder of the
1.3 copy, so ``make grade-runs`` links each of the grade's runs there as
``fast_NAME``, and the grade's design description names its twelve sign-off
runs so. ``make grade-bench`` builds the testbench from the grade's copy and
runs all sixteen there at 909 ps (``scripts/bench_runs.py``), and fails
unless each ends in BENCH PASS, the workload and lead runs print
``output_msps`` of at least 716.8 and the back-to-back run
``symbol_overhead_cycles`` of at most 32. ``make bench-runs-fails`` shows
the script failing on a case whose expected symbol is never sent.

On the layout of run fast-derate the sign-off command's twelve runs passed
on the RTL and in gate-level simulation of the synthesized and routed
netlists, with 716.85 Msps and an overhead of 22 cycles, and the grade-bench
runs gave the same figures in all five rate runs. Coverage was 1,077 of
1,077 lines and 655 of 656 branches, and the mutant draws caught 29 of 30 and
20 of 20, the survivor being the equivalent output scaling constant above.

Release 2.1 with gated macro clocks
-----------------------------------

Release 2.1 is judged by the same testbench and patches, unchanged, on the
grade's cases at ``+period_ns=0.909``. Its runs are linked into the 1.3 copy
as ``fast_lp_NAME`` by ``make grade-runs`` with its own prefix, and its
design description names its twelve sign-off runs so. ``make grade-bench``
runs all sixteen on its copy with the bounds of 2.0.

The power patch must change no value at a port in any cycle. Whether the
equivalence checker could prove the RTL of 2.1 equal to that of 2.0, with
each macro gate taken as its enable, was not tried: the bench compares the
ports instead. ``make trace-compare`` builds the testbench from the copies of
2.0 and 2.1 with a monitor bound to the top (``eco/power/port_trace.sv``),
which writes every port on each rising edge of ``core_clk`` and ``dfe_clk``,
runs the sixteen runs on both, and compares the traces line by line
(``scripts/trace_compare.py``). It fails on the first line that differs, on a
missing, empty or short trace and on a run that fails. ``make
trace-compare-fails`` applies a change to the copy of 2.1 that inverts
``status_event[2]`` in one cycle, and the comparison reports it at core cycle
1,022 of the uplink run. The sixteen runs of 2.0 and 2.1 gave equal traces, for
example 474,884 edges in the workload run.

A gate that stays open changes no port, so the functional runs can't see a
gate whose enable is tied high. A checker bound to the four memory wrappers
(``eco/power/macro_clock_check.sv``) therefore requires, while ``test_mode`` is
low, that each macro clock pin rise exactly in the cycles in which its
wrapper's access enable is high at the edge, and that each wrapper's
``test_mode`` follow the pin. ``make power-mutants`` plants 16 mutants in the
lines that the power patch adds (gates tied open or shut, a test enable tied
high, a register file gated on its read or write alone, a wrapper's
``test_mode`` tied high) and runs each with the checker bound in, and ``make
power-mutants-fails`` shows the check reporting an equivalent rewrite of the
register file's enable as a survivor. All 16 were caught, each by the gating
run. The 64-word register files read and write in the same cycles, so a
mutant that gates them on one of the two is equivalent there, and the set
plants those in a 128-word file instead.

No run holds ``test_mode`` high, so a gate's test enable tied low is caught
by the scan shift of the routed netlist, not by the bench. The gate model
proof covers the gate of drive 4 that synthesis adds (``make
gate-model-check``, ICGx4_ASAP7_75t_R and ICGx4_ASAP7_75t_SL proved equal to
the kit's cells), and the sign-off command simulates netlists with that
model beside the regional gate's. The run ``cut_load`` gives the same pulses
on the copy of 2.1 as on that of 2.0 (``make cut-load``).

The equivalence checker did not decide the routed netlist of 2.1 against its
patched RTL: six jobs ended INCONCLUSIVE within its budget without a
difference, since it pairs none of the clock gates that synthesis adds (record
"Trial runs of release 2.1", Equivalence). Two of them took hints from a
synthesis run outside the project, which no committed script could repeat.
Since commit 6ea0ee3 the synthesis writes its hints in every run, and ``make
equivalence`` at a gated level proves the synthesized netlist against the RTL
with them, then the routed netlist against the synthesized one. On 2.1 the
second proof passes and the first stays INCONCLUSIVE, with the reset named
too (record "Trial runs of release 3.0", Equivalence). The sign-off command's
rtl check proves the routed netlist against the patched RTL and its equiv
check against the netlist of its synthesis, and the miss stays in the pending
list.

Release 3.0 in a tall outline
-----------------------------

Release 3.0 has the RTL, testbench and cases of 2.1, so its sign-off runs,
coverage and mutant draw use the copy of 2.1 and its twelve runs, and ``make
grade-bench`` runs the sixteen runs again at its level. Only the netlist is
new: a synthesis in which the read word of the front's first delay line
keeps its enable multiplexers, and the layout. The sign-off command's gate
simulation runs the routed netlist with the models of both gate cells, and
the scan shift, reset check and floorplan check run on it. ``make
equivalence`` proves the routed netlist against its synthesis (EQUIVALENT,
register by register) but, as at 2.1, not the synthesis against the RTL, and
that miss is listed in the pending list.

Not covered
-----------

Only ``TWIDDLE_MULTIPLIERS`` = 4, the design's setting, is simulated, since
the testbench may not override parameters. The model covers 2 and 3.

The released runs never provoke a symbol drop at the cyclic-prefix buffer
(``status_event[2]``). The window of START_LEAD that releases 1.0 to 1.3 gave
was not safe at 1,024 points: with its top of 761, probe runs at 1.0 GHz
dropped symbols, from a lead of 758 in runs of 96 symbols (Start lead
probes). The output unit chapter now derives the corrected window, and the
other chapters quote it. The released runs are not affected, because none
of their leads lies above the corrected top for a size that it is used with.
The workload run uses 1,024 at 2,048 points (top 1,491) and the carriers run
512 at 1,024 points (756). The back_to_back run uses 2,336 at 2,048 points,
600 at 512 points and 160 at 128 and 256 points, against tops of 2,368, 616,
178 and 324 at 1.750 ns. The other runs use at most 256 at 512 points or
more, 128 at 256 points and 64 at 128 points, below the tops of 389, 206 and
114.

Scan and ``test_mode`` are not
exercised, so the gates' SE pins stay at 0. The wake of a region is judged
only for packets that find the block idle in the uplink: three in the
gating run and one in the resets run. The uplink run's one such header
follows a frame strobe, so the new frame's downlink leaves its cycles out.
Packets that arrive while the block
is busy in the uplink are judged by the packet, symbol and stop checks
alone. Packets that run late or end early, and DFE resets while symbols are
still due, are not sent in the uplink. Carrier 1 in FUSC at 2,048 points beside carrier 0 in FUSC is
excluded by the interface chapter and not run.
