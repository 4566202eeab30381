Map region
==========

The map region stores the payload of up to two symbols and reads it back in
IFFT input order. It contains four units, all clocked by ``map_clock``:

================== ====================================================================
Module             Function
================== ====================================================================
``dlm_map_writer`` slot allocation, packing into holding words, peak and shift,
                   first logical unit, descriptor queue
``dlm_map_buffer`` four banks of ``dlm_sram_256x128`` (``u_bank_0`` to ``u_bank_3``)
``dlm_perm_gen``   start decision, walk over k, table 0 (``u_table``), bank addresses
``dlm_pilot``      read-data register, pilot and preamble insertion, normalization,
                   IFFT input register
================== ====================================================================

Subcarrier mapping, pilots, the preamble and block floating point are as
defined in the Salamis-DLM interface (sections Subcarrier mapping, Pilots,
Preamble and Block floating point). This chapter describes how the region
implements them.

Map buffer
----------

A slot holds one symbol. Sample n of slot z lies in word w = n div 4, lane
n mod 4 (bits 32(n mod 4) + 31 to 32(n mod 4)), bank w mod 4, address
128z + w div 4. A symbol of D samples uses 3U words, since every unit takes
exactly three words. Each macro is enabled when it is read or written, and
its address comes from the writer when it writes. The writer never writes a
bank that the generator reads in the same cycle.

Pipeline
--------

The generator walks one k per cycle. Its walk registers run four cycles
ahead of the bank address register, which gives table 0 two cycles for each
unit entry or preamble bit before the address is formed, so the generator
needs no separate prefetch.

===== ======================= ===================================================
Stage Unit                    Work
===== ======================= ===================================================
W0    ``dlm_perm_gen``        walk registers, kind of subcarrier, table address
W1    ``dlm_perm_gen``        table address register, table read
W2    ``dlm_perm_gen``        entry byte to 3L, preamble bit or pilot bit
W3    ``dlm_perm_gen``        word index 3L + d div 4, bank decode
A     ``dlm_perm_gen``        bank address register, bank read, ``slot_release``
B     ``dlm_pilot``           bank and lane select into the read-data register
C     ``dlm_pilot``           pilot or preamble value, shift by s
D     ``dlm_pilot``           ``fft_in_*`` registers
===== ======================= ===================================================

A sample reaches the IFFT input register three cycles after its address
register. The bank and the lane are both selected before the read-data
register, so that register holds one 32-bit sample rather than a 128-bit
word. After a macro clock-to-output of about 240 ps this leaves about
700 ps for the wires from the banks and four levels of selection.

======================================================== ======
Interval                                                 Cycles
======================================================== ======
address register to ``fft_in_data``                      3
walk stage W0 of k to ``fft_in_data`` of k               7
start decision (``symbol_start_ok`` sampled) to
``fft_in_first``                                         9
last sample accepted to ``writer_ready`` for an open     3
======================================================== ======

Internal buses
--------------

The descriptor is 47 bits wide. The generator keeps its own copy from the
take on, and passes bits 46:14 to the pilot unit as ``walk_descriptor``.

======== ============== ===================================================
Bits     Field          Content
======== ============== ===================================================
0        slot           slot of the symbol (the queue head)
1        parity         bit 0 of the symbol number
2        preamble       preamble symbol
3        fusc           mode of the carrier, 1 for FUSC
5:4      segment        PREAMBLE_SEGMENT of the carrier
13:6     first unit     (U/2 + PERMUTATION_OFFSET) mod U
16:14    size           FFT size code of CARRIER_CONTROL
22:17    tag            antenna-carrier tag
37:23    amplitude      PILOT_AMPLITUDE, or PREAMBLE_AMPLITUDE for a preamble
41:38    output shift   OUTPUT_SHIFT of the carrier
46:42    exponent       shift s, two's complement
======== ============== ===================================================

Only the parity of the symbol number selects anything, so only that bit is
kept.

==================== ===== ==========================================================
Signal               Width Meaning, aligned with the bank address register
==================== ===== ==========================================================
``descriptor``       47    queue head, valid with ``descriptor_valid``
``walk_descriptor``  33    bits 46:14 of the descriptor of the current walk
``lane_select``      2     lane n mod 4 of the sample
``bank_select``      2     bank of the sample
``sample_kind``      2     0 zero, 1 data, 2 pilot or preamble
``pilot_value``      1     w_p for a pilot, b_j for a preamble subcarrier
``walk_first``       1     k = 0
==================== ===== ==========================================================

Writer
------

The writer accepts ``symbol_open`` and ``sample_valid`` in a cycle in which
``writer_ready`` is high, and ``symbol_abort`` in any cycle. It reads the
carrier settings of the tag's carrier in the cycle that accepts the open.

Samples are packed directly into the holding word of the bank they belong
to, one lane per sample. When the fourth lane, or the last sample of the
symbol, is written, the word is full. A full holding word is written to its
bank in the first cycle in which the generator does not read that bank, and
is free again from the next cycle on. ``writer_ready`` is a register. It is low:

- during reset,
- while no symbol is open and the next slot is not free,
- for the two cycles after the last sample and the cycle after a preamble
  open, while the shift is formed,
- while the holding word that the next sample would start is still full.

The last case never occurs at one sample per cycle (see Bank conflicts
below).

Peak and shift
  Each accepted sample gives \|I\| and \|Q\| one cycle later and \|I\| + \|Q\| the
  cycle after. The shift s depends only on the highest set bit of the peak
  P (s = 15 minus the bit length of P, and −1 for a bit length of 16 or
  17), and the highest set bit of a maximum is the highest set bit of the
  or of all values. The writer therefore keeps the or of the amplitude and
  all \|I\| + \|Q\| values instead of a maximum, which needs no comparator.

First unit
  The open loads (U/2 + offset) into a 9-bit register, at most 65 + 255 =
  320, and U is subtracted once per cycle until the value is below U. This
  takes at most 43 cycles (U = 6), while a data symbol has at least 72
  samples, so it always ends before the last sample. A preamble loads 0.

Slot life cycle
  Slots are used in a fixed order, and symbols are walked and released in
  the order of their opens. The writer keeps three slot pointers (next
  open, queue head, next release) and two bits per slot.

  ============ ======================================= ========================
  State        Entered on                              Left on
  ============ ======================================= ========================
  free         reset, release, abort                   open
  filling      open                                    last sample, abort
  sealed       shift written, two cycles after the     take
               last sample (one for a preamble)
  walking      take                                    ``slot_release``
  ============ ======================================= ========================

  A sealed slot is offered as ``descriptor_valid`` only once none of its
  holding words is full, so its last word, partial or not, has been written.
  The generator pulses ``slot_release`` with the address register of the
  last subcarrier of the walk. For a data symbol that is the last read,
  because the last walk position (unit U/2 − 1, q = S − 1) is a data
  position in every mode and parity.

Abort
  ``symbol_abort`` while a data symbol is open frees its slot, clears the
  full flags of holding words of that slot and returns the writer to idle.
  The partial word, the peak and the first-unit register are set again at
  the next open. Holding words of the previous symbol, which lie in the
  other slot, are kept. An open presented together with the abort is
  accepted if ``writer_ready`` is high and takes the slot just freed. A
  sample presented together with the abort is dropped.

Rules for the parser
  - ``symbol_open`` is raised only while no symbol is open, or together with
    ``symbol_abort``, and is held with its fields until accepted.
  - ``symbol_abort`` is raised only while a data symbol is open, that is
    after its open and before its last sample.
  - ``sample_last`` marks sample D of the symbol. A symbol of any other
    length is aborted.

Generator
---------

Start
  A start is decided in a cycle in which the descriptor is valid,
  ``symbol_start_ok`` is high, the gap rule holds and the generator is idle
  or in the last two cycles of its walk. The decision is registered as
  ``descriptor_take``, which pops the queue and loads the walk registers. A
  decision in the second last walk cycle therefore starts the next walk
  right after the previous one, without an idle cycle.

Gap rule
  A symbol of size N2 that follows a symbol of size N1 must reach W0 no
  earlier than L(N1) − L(N2) cycles after the previous walk ends. A counter
  is loaded with L(N) of the walk at the take, holds during the walk and
  counts down from the second last walk cycle, stopping at 0. It then
  equals L(N1) minus the idle cycles that a start decided now would leave,
  and a start is allowed when it is at most L(N2). L(N) is one localparam
  per size (``LATENCY_128`` to ``LATENCY_2048``), set to the IFFT latency
  N + 32 of the IFFT chapter. The rule uses the values as they are and
  assumes no order between them.

Walk
  k runs from 0 to N − 1 with p = (k + N/2) mod N. The walk passes five
  phases, each counted by one down-counter.

  ================ ============================== =====================
  Phase            p                              Length
  ================ ============================== =====================
  DC               N/2                            1
  upper band       N/2 + 1 to N − G               N/2 − G
  upper guard      N − G + 1 to N − 1             G − 1
  lower guard      0 to G − 1                     G
  lower band       G to N/2 − 1                   N/2 − G
  ================ ============================== =====================

  G is GL for a data symbol and GLp for a preamble. In a data band the
  position q counts 0 to S − 1, the data count d counts the data positions
  before q, and the logical unit index starts at the first unit of the
  descriptor and steps by one modulo U at every unit end. Because the walk
  begins at physical unit U/2 and the lower band follows the upper band,
  (c_unit + offset) mod U is this index throughout. At q = 0 the entry is
  read from table 0 (word 64·FUSC + 32c + index div 4), and the word base
  3L is registered. A data subcarrier reads word 3L + d div 4, which is
  bank (3L + d div 4) mod 4 and address 128z + (3L + d div 4) div 4, and
  lane d mod 4. Entries of U or more read words of the slot that the
  symbol did not write, as the interface allows.

  In a preamble band v mod 3 and j = v div 3 are counted, starting at
  v = N/2 + 1 − GLp in the upper band and at 0 in the lower band. A
  subcarrier with v mod 3 equal to the segment reads word 128 + 64c +
  j div 32 of table 0 and takes bit j mod 32.

  ====== ============= ============ ========
  N      v at k = 1    j            v mod 3
  ====== ============= ============ ========
  128    55            18           1
  256    107           35           2
  512    215           71           2
  1,024  427           142          1
  2,048  853           284          1
  ====== ============= ============ ========

Pilot generator
  The 11-bit register steps once per walk cycle. It is loaded at the take
  with its value at p = N/2, and with all ones at p = 0, the change from
  the upper to the lower guard. The loaded values are the register after
  N/2 steps from all ones, with bit i holding r(i + 1):

  ====== ========
  N      Register
  ====== ========
  128    0x5c2
  256    0x78a
  512    0x0d4
  1,024  0x357
  2,048  0x540
  ====== ========

Table port
  The parser writes table 0 only while the region holds no symbol, and a
  write takes the port over a read in the same cycle.

Pilot unit
----------

The pilot unit takes the symbol's tag, size, output shift, shift and
amplitude when the first sample of a walk enters the read-data register,
and keeps them until the next walk's first sample, so that the last samples
of one symbol and the first of the next are each scaled with their own
settings. It also keeps the negated amplitude. In stage C the real input is
the sample, +A or −A, and both parts are shifted left by s, or right by one
with the sign kept for s = −1. Guards, the DC subcarrier and idle cycles
give 0. ``fft_in_size``, ``fft_in_tag``, ``fft_in_exponent`` and
``fft_in_output_shift`` change one cycle before ``fft_in_first`` and hold
for the whole symbol.

Bank conflicts
--------------

A holding word waits only while the generator reads its bank in
consecutive cycles. The words of a unit lie at these positions q:

========= ========= ================= ================= ================= ===========
Mode      Pilots    Word 3L           Word 3L + 1       Word 3L + 2       Longest run
========= ========= ================= ================= ================= ===========
PUSC even 4, 8      0 to 3            5, 6, 7, 9        10 to 13          8
PUSC odd  0, 12     1 to 4            5 to 8            9, 10, 11, 13     4
FUSC even 0         1 to 4            5 to 8            9 to 12           4
FUSC odd  6         0 to 3            4, 5, 7, 8        9 to 12           8
========= ========= ================= ================= ================= ===========

Within a unit, consecutive words lie in different banks, and a pilot breaks
every other sequence, so a run of reads on one bank is at most four cycles
long. A longer run can only join the last word of one unit, in bank
(3L + 2) mod 4, to the first word of the next, in bank 3L' mod 4. This
happens when the last four positions of a unit and the first four of the
next are all data (PUSC even and FUSC odd) and L' ≡ L + 2 (mod 4). Since
this depends only on L and L', it holds for any table entries. The guards
and the DC subcarrier end every run at a band edge, and the DC subcarrier
at k = 0 separates two walks. The longest run is therefore 8 cycles for
PUSC and FUSC alike.

A holding word that becomes full at the start of cycle e is written by
cycle e + 8 and is free from cycle e + 9. The next word for the same bank
starts with the thirteenth sample after the one that filled it, which
arrives in cycle e + 12 at the earliest, and ``writer_ready`` for that
cycle is formed from the state at its start. Three cycles of margin remain,
so the writer never lowers ``writer_ready`` for a bank conflict at one
sample per cycle. A stall would need a run of 12 reads on one bank, which
neither mode can produce.

Across symbols the same holds. The next symbol opens in the slot of the
symbol before the previous one, which must have issued its last read. From
then on the generator reads nothing until the previous symbol is complete,
so that symbol's remaining holding words are written within one cycle, and
the next symbol's first word starts in bank 0 at least three cycles later.

Busy
----

The scheduler drives the gate from a flip-flop, so ``busy`` in a cycle
decides the clock edge that ends the following cycle. ``busy`` is therefore
high exactly while state remains after the coming edge.

========= ============================================================
Unit      Busy while
========= ============================================================
writer    a symbol is open or finishing, or a descriptor is queued
generator walking, or a sample is in stages W1 to C
========= ============================================================

A full holding word always belongs to the open symbol or to a queued
descriptor, so it needs no term of its own. In the take cycle the writer
still counts the descriptor as queued. A sample in stage D needs no term,
since the edge that moves it there is already granted and the next value
of the IFFT input register is 0.

Verification
------------

The testbench ``tb/unit/map_tb.sv`` connects the four units as in the top
level, with a registered gate enable and a clock gate that stop
``map_clock`` whenever the region is idle and no stimulus is pending. It
plays a command file (settings, table loads, opens, samples with idle
gaps, aborts, start patterns and waits) and compares every IFFT input
sample, the symbol settings and the idle zeros with vectors from
``tests/cases/map/gen_map_cases.py``, a model written from the interface
specification. After every open it drives random carrier settings for
eight cycles. It also checks that:

- no bank is read and written in one cycle,
- ``writer_ready`` is high and the region clocked from an open to the last
  sample,
- a walk is never interrupted and the clock never stops during one,
- ``symbol_start_ok`` was high 9 cycles before every ``fft_in_first``,
- a smaller symbol after a larger one leaves at least L(N1) − L(N2) idle
  cycles, and a symbol that the case marks as following one of its size
  with its payload already stored starts at most 32 idle cycles after it.

=========== ======= ======= ======= ============================================
Case        Symbols Samples Aborted Content
=========== ======= ======= ======= ============================================
mapping     25      19,840  0       PUSC and FUSC at all sizes, even and odd,
                                    offsets 0 to 255, random permutations,
                                    preambles of every size, random start slots
abort       9       2,432   7       aborts after 0, 5, 17, 30, 100, 191 (D − 1)
                                    and 500 samples, one with an open in the
                                    same cycle
scaling     12      2,048   0       s = −1 (\|I\| + \|Q\| of 32,768 and 65,536),
                                    0, 6, 8, 13, 14 and 15, preamble
                                    amplitudes 0 to 32,767
throughput  24      12,160  0       runs of one size at 128, 256, 1,024 and
                                    2,048 points, 2,048 to 128 and 128 to 512,
                                    random and late start slots, a last
                                    symbol waiting for its start slot
=========== ======= ======= ======= ============================================

All four cases pass under the simulator (four-state) and Verilator, with 0
idle cycles over the 12 measured pairs of one size and no writer stall.
The longest wait of a holding word seen in these runs is 8 cycles, the
bound derived above. Each check was seen to fail on a bad input: a flipped
bit in one vector, a writer that ignores the read enables, a writer that
writes only when no bank is read, a start without ``symbol_start_ok``, a
short ``LATENCY_2048``, a start in the upper guard, and a ``busy`` without
stage C, the queued descriptor or the open symbol.

Each unit was also synthesized alone with the slow-corner RVT libraries, a
1.0 ns clock, 30 ps of uncertainty and 100 ps input delays, with an
estimate of the wires. All three meet the clock. These are estimates
without placement, and the paths between the units and into the banks
were not timed.

========================= ====== ===========
Unit                      Cells  Flip-flops
========================= ====== ===========
``dlm_map_writer``        2,465  727
``dlm_perm_gen``          789    195
``dlm_pilot``             749    125
========================= ====== ===========

Not covered by the unit testbench: a core reset during traffic, carrier
size codes 5 to 7 (taken as 2,048 points), table entries of U or more, and
gate-level simulation and timing.
