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
Each folder holds four files that ``$readmemh`` reads.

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
                      completes a symbol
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
still due, and on the run's watchdog. The last line is ``BENCH PASS`` or
``BENCH FAIL``.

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
back_to_back dfe_clk at 1.750 ns and START_LEAD 2,304, eight 2,048-point then eight
             512-point symbols back to back; ``FIGURE symbol_overhead_cycles``
config       a zone change (PUSC to FUSC with a new offset and gain) and loads of table 0
             and of both twiddle tables (perturbed by up to 2 LSB) while symbols are queued
             and in flight; earlier symbols keep their settings and tables
malformed    beats before any header, early and missing TLAST, a header inside a packet,
             types 0, 4, 9 and 15, table 3, a late configuration write and preamble, TLAST
             on a data header, a table load cut by a header, then three truncated symbols
             followed by 12 symbols, with random TVALID gaps; exact pulse counts
gating       a frame with a 6,144-cycle downlink, a packet across its end, a data packet, a
             configuration write and a table load in the uplink; TREADY low at most two
             cycles at a time once every region is idle, exactly one cycle for the data
             packet that finds the map region stopped, none for the table load in the
             uplink and none for a data packet in the downlink of the next frame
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
============ ==============================================================================

Figures
-------

``FIGURE output_msps`` is the number of output samples divided by the time
from the first valid beat to one dfe_clk period after the last, over the
downlink burst of the workload run. A continuous burst at 2.790 ns gives
716.85.

``FIGURE symbol_overhead_cycles`` is the largest start-to-start interval at
the generator, minus N, over every pair of consecutive symbols of one size in
the back_to_back run. The generator cannot be seen, so the interval is taken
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
  two rulings.
* The one-cycle hold of a data header that finds the map region stopped is
  checked as one cycle of TREADY low in all over the packet, sent with no
  gaps. The input buffer takes the header and the beats after it before the
  hold reaches TREADY, so the low cycle falls on a later beat of the packet.
* A header that arrives in the cycles between a frame strobe and the start
  of its frame is not checked for a hold.

Coverage
--------

Line and branch coverage is collected over all eleven runs, with the
instances of a module counted as one.

========= ================ =========
Measure   Covered          Share
========= ================ =========
lines     1,064 of 1,064   100 %
branches  652 of 653       99.8 %
========= ================ =========

The branch that is not reached is the scan side of the reset synchronizer,
which takes the reset straight from the pin while ``test_mode`` is 1. The
testbench holds ``test_mode`` at 0, as functional operation requires. Since
an input can reach that branch, it is not excluded.

Mutants
-------

Both draws of mutants are run on the RTL as synthesis reads it. A mutant
that a proof shows to change no output is replaced by another, and is
counted under "proved" below.

============ ======= ====== ====== =========
Draw         Caught  Total  Proved Survivors
============ ======= ====== ====== =========
all modules  28      30     2      2
control      20      20     0      0
============ ======= ====== ====== =========

The two survivors of the current draw are the output scaling constant and
the output region's clock gate enable below. Every survivor seen so far was
answered as follows.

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
  The output region then also runs while it is idle in the uplink. The
  region stops only when every region reports idle, and in that state the
  cyclic-prefix buffer has no slot in use, nothing in flight and its count
  of remaining samples at 0, and the FIFO's write side has no write and no
  flush. The extra edges
  only reload data registers whose valid flags are low, which are reloaded
  before any use. The interface chapter makes the output region's gating
  invisible at the ports, since it never holds TREADY, so the mutant is
  equivalent at the ports.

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

Not covered
-----------

Only ``TWIDDLE_MULTIPLIERS`` = 4, the design's setting, is simulated, since
the testbench may not override parameters. The model covers 2 and 3.
Symbol drops at the cyclic-prefix buffer (``status_event[2]``) are never
provoked, because the window of START_LEAD is derived in the output unit
chapter and every run keeps R inside it. Scan and ``test_mode`` are not
exercised. The regional clock gating is seen only through TREADY, as the
interface chapter allows, so the gating of the IFFT and output regions is
not checked. Carrier 1 in FUSC at 2,048 points beside carrier 0 in FUSC is
excluded by the interface chapter and not run.
