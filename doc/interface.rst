Salamis-DLM interface
=====================

Salamis-DLM takes precoded subcarrier data for every antenna and carrier from
the beamformer as AXI4-Stream packets on ``core_clk``, and sends cyclic-prefixed
time-domain symbols to the DFE on ``dfe_clk``. This chapter defines everything
that can be seen at the ports, fully enough to build a reference model and a
testbench from it.

Ports
-----

=================== ===== ===== ========= ===========================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= ===========================================
``core_clk``        in    1               1.0 GHz processing clock
``core_rst_n``      in    1     async     core reset, active low
``s_axis_tdata``    in    32    core_clk  sample or packet word
``s_axis_tuser``    in    8     core_clk  antenna-carrier tag and header marker
``s_axis_tvalid``   in    1     core_clk  beat valid
``s_axis_tlast``    in    1     core_clk  last beat of a packet
``s_axis_tready``   out   1     core_clk  beat accepted when high with TVALID
``dfe_clk``         in    1               358.4 MHz output clock
``dfe_rst_n``       in    1     async     DFE-side reset, active low
``m_dfe_tdata``     out   64    dfe_clk   two output samples
``m_dfe_tuser``     out   8     dfe_clk   tag and first-beat marker
``m_dfe_tvalid``    out   1     dfe_clk   beat valid
``m_dfe_tlast``     out   1     dfe_clk   last beat of a symbol
``frame_strobe``    in    1     core_clk  start of a TDD frame
``status_event``    out   3     core_clk  one-cycle event pulses
``scan_clk``        in    1               scan shift clock
``test_mode``       in    1     static    selects scan_clk and opens every clock gate
``scan_en``         in    1     scan_clk  shift enable
``scan_in``         in    8     scan_clk  scan chain inputs
``scan_out``        out   8     scan_clk  scan chain outputs
=================== ===== ===== ========= ===========================================

In functional operation ``test_mode`` and ``scan_en`` are 0. The DFE output
has no ready signal, since the DFE accepts a beat in every cycle.

Samples
-------

A sample is a complex number with 16-bit two's complement parts: I in bits
15:0 and Q in bits 31:16 of its 32-bit word. Input samples use the full range.
``m_dfe_tdata`` carries sample 2b of a symbol in bits 31:0 and sample 2b + 1 in
bits 63:32 of its beat b.

Input packets
-------------

Every packet starts with a header beat, marked by ``s_axis_tuser[7]`` = 1.
Every other beat has ``s_axis_tuser[7]`` = 0. Bits 5:0 of TUSER on the header
give the tag (antenna in bits 4:0, carrier in bit 5), and bit 6 is reserved.
TUSER of a payload beat is not read. Bits 31:28 of the header word give the
packet type.

===== ==================== ================================================
Type  Packet               Header fields
===== ==================== ================================================
1     data symbol          27: preamble flag, 20:16: symbol number
2     configuration write  23:16: register address, 15:0: value
3     table load           25:24: table, 7:0: first word address
===== ==================== ================================================

Reserved header bits are written as 0 and not read.

Data symbol
  A data symbol carries the D(N, mode) data samples of one antenna-carrier
  in logical order, one sample per payload beat, with TLAST on the last one.
  N and the mode are those configured for the tag's carrier when the header
  is accepted. The symbol number (0 to 31) counts the OFDMA symbols of the
  downlink subframe and selects the pilot pattern. With the preamble flag set
  the symbol is a preamble symbol, the packet is the header alone and TLAST is
  on the header.

Configuration write
  One beat, with TLAST on the header. The value is written to the register.

Table load
  The header is followed by one or more 32-bit words, written to consecutive
  addresses of the selected table from the first word address on. The address
  wraps from 255 to 0. TLAST marks the last word. Table 0 holds the
  permutation and preamble entries, tables 1 and 2 the twiddle factors of the
  first and second general multipliers. Table 3 is reserved.

Framing and recovery
  After a reset the parser expects a header. A beat that arrives while a
  header is expected and has TUSER bit 7 at 0 is discarded. A packet ends
  early when TLAST comes before its expected last beat, or when a header beat
  arrives before it. It runs late when its expected last beat has no TLAST.
  Either way the packet is aborted: a data symbol is cancelled as a whole and
  never sent, its map-buffer slot is freed, and a configuration write does not
  take place. Words of a table load written before the error stay written. A
  packet that runs late is followed by discarding up to the next header. A
  header that ends another packet early starts a new packet. A header of type
  0 or 4 to 15, or a table load of table 3, is discarded with every beat up
  to the next header. From release 1.3, a configuration write with TLAST to
  an address that holds no register is aborted as well. Releases 1.0 to 1.2
  take such a write without an event.

Every discarded beat raises ``status_event[0]`` for one cycle and every aborted
packet raises ``status_event[1]``. Pulses come in the order of the beats. A
pulse comes two cycles after the edge that takes its beat, later while
earlier beats wait in the input buffer, and one cycle later for a header
right after a configuration write. A header that ends another packet early
and is aborted itself aborts two packets with one beat. ``status_event[1]``
then pulses twice, first for the packet that was cut and one cycle later for
the header. While the last word taken of a cut table load still waits for its
table, the second pulse comes instead one cycle after that word is written.

Backpressure
  ``s_axis_tready`` may go low at any time. It is low while ``core_rst_n`` is
  low and for the cycles until the reset synchronizer releases, while a data
  symbol waits for a free map-buffer slot, while a table load waits for the
  symbols that use that table, for one cycle when a header follows a
  configuration write directly, and for up to two cycles while a stopped
  clock region restarts.

Configuration registers
-----------------------

Carrier c (0 or 1) has its registers at 0x10 × c plus the offset below.
Every register returns to its reset value on a core reset. A write to any
other address changes no register. From release 1.3 such a write is
aborted and raises ``status_event[1]`` when its beat is taken from the input
buffer, as described under Framing and recovery. Releases 1.0 to 1.2 ignore
it and raise no event.

======== ================== ====== ======= ==========================================
Address  Register           Bits   Reset   Function
======== ================== ====== ======= ==========================================
0x00     CARRIER_CONTROL    2:0    4       FFT size: 0 = 128, 1 = 256, 2 = 512,
                                           3 = 1,024, 4 = 2,048; 5 to 7 read as 4
\        \                  4      0       mode: 0 = PUSC, 1 = FUSC
\        \                  5      0       CONJUGATE: 1 = the symbol leaves
                                           conjugated (release 1.1)
0x01     PERMUTATION_OFFSET 7:0    0       logical unit offset
0x02     PREAMBLE_SEGMENT   1:0    0       preamble carrier set; 3 reads as 0
0x03     PILOT_AMPLITUDE    14:0   0x5555  pilot amplitude
0x04     PREAMBLE_AMPLITUDE 14:0   0x5555  preamble amplitude
0x05     OUTPUT_SHIFT       3:0    0       output gain G, a left shift
0x20     START_LEAD         11:0   1024    start lead R in output samples
0x21     DOWNLINK_LENGTH    15:0   0       downlink subframe in units of 1,024
                                           core_clk cycles; 0 = no uplink
======== ================== ====== ======= ==========================================

A write takes effect in the cycle after its beat is taken from the input
buffer. A data or preamble symbol takes its carrier's settings when its
header is accepted, and a later write never changes a symbol already
accepted. START_LEAD and DOWNLINK_LENGTH act on the scheduler within two
cycles.

Tables
------

Table 0 has 256 words.

=========== ==================================================================
Words       Contents
=========== ==================================================================
0 to 63     PUSC unit entries: entry i in word i/4, bits 8(i mod 4) + 7 to
            8(i mod 4)
64 to 127   FUSC unit entries: entry i in word 64 + i/4, same bit order
128 to 255  preamble bits: bit j of carrier c in word 128 + 64c + j/32,
            bit j mod 32
=========== ==================================================================

Carrier c reads unit entries 128c to 128c + U − 1. A 2,048-point FUSC carrier 0
uses entries up to 129, which lie in carrier 1's range, so carrier 1 must not
use FUSC at the same time. Carrier 1 must not use 2,048-point FUSC, since its
entries 256 and 257 lie beyond the FUSC words. Tables 1 and 2 have 256 words
each. Word r − 1 (r = 1 to 256) holds the rotation W(r) = exp(+j2πr/2048):
cosine in bits 15:0 and sine in bits 31:16, each round(32768 × value) limited
to 32767. Here and below, round(x) is the integer nearest to x, with halves
rounded away from zero.

The tables are RAMs and hold nothing after power-up. A core reset leaves their
contents unchanged.

Subcarrier mapping
------------------

The IFFT input index k runs from 0 to N − 1, and the physical index, counted
from the lowest frequency, is p = (k + N/2) mod N. Index p = N/2 is the DC
subcarrier. Each data symbol has GL lower and GR upper guard subcarriers and
the DC subcarrier, all of value 0. The used subcarriers between them are
counted as u = p − GL below DC and u = p − GL − 1 above it, and are divided
into units of S subcarriers: unit c = u div S at position q = u mod S.

===== ======= ======= ======= ======= ======= =========
Mode  N       S       U       GL      GR      D = 12U
===== ======= ======= ======= ======= ======= =========
PUSC  128     14      6       22      21      72
PUSC  256     14      16      16      15      192
PUSC  512     14      30      46      45      360
PUSC  1,024   14      60      92      91      720
PUSC  2,048   14      120     184     183     1,440
FUSC  128     13      8       12      11      96
FUSC  256     13      16      24      23      192
FUSC  512     13      32      48      47      384
FUSC  1,024   13      64      96      95      768
FUSC  2,048   13      130     179     178     1,560
===== ======= ======= ======= ======= ======= =========

GL = N/2 − SU/2 and GR = GL − 1. PUSC units are the 14-subcarrier clusters of
IEEE 802.16e DL PUSC with the standard's guard bands. FUSC units are this
block's own 13-subcarrier grouping with one pilot each, which keeps three
whole map-buffer words per unit in both modes. The allocation of data within
a PUSC major group and the FUSC subchannel permutation are the beamformer's:
it sends the data of each logical unit in order.

Pilots take the positions below; the other 12 positions of a unit carry data.

====== ============================ ===========================
Mode   even symbol number           odd symbol number
====== ============================ ===========================
PUSC   q = 4 and q = 8              q = 0 and q = 12
FUSC   q = 0                        q = 6
====== ============================ ===========================

The data position d of a subcarrier is the number of data positions before q
in its unit. The logical unit is L = T[128c + ((c_unit + offset) mod U)], with
T the carrier's PUSC or FUSC entries, c_unit the physical unit and offset the
carrier's PERMUTATION_OFFSET. The subcarrier carries payload sample 12L + d of
the symbol, counted from 0. The entries of a carrier must be a permutation of
0 to U − 1. The block does not check them; an entry of U or more reads a part
of the map-buffer slot that the symbol did not write.

Pilots
------

A pilot on physical subcarrier p has the value (A(1 − 2w_p), 0), with A the
carrier's PILOT_AMPLITUDE. w_p comes from the generator x^11 + x^9 + 1: an
11-bit register r1 to r11 is all ones at p = 0, w_p is r11, and each step from
p to p + 1 shifts r1 to r10 into r2 to r11 and loads r1 with r9 xor r11. Every
physical subcarrier, guards included, takes one step.

Preamble
--------

A preamble symbol modulates every third subcarrier of its own used band.
With GLp and GRp from the table below, v = p − GLp for GLp ≤ p < N − GRp.
Subcarrier p carries (B(1 − 2b_j), 0) if v mod 3 equals the carrier's
PREAMBLE_SEGMENT and p is not DC, with j = v div 3, b_j the carrier's preamble
bit j and B its PREAMBLE_AMPLITUDE. Every other subcarrier is 0.

====== ====== ====== ====== ====== ======
N      128    256    512    1,024  2,048
GLp    10     22     42     86     172
GRp    9      21     41     85     171
====== ====== ====== ====== ====== ======

Block floating point
--------------------

Each symbol has a peak P: for a data symbol the largest \|I\| + \|Q\| over its D
payload samples and the pilot amplitude A, for a preamble symbol the preamble
amplitude B. Its shift s is the largest integer from 0 to 15 with P × 2^s at
most 32,767, or −1 when P exceeds 32,767. Every IFFT input value v (data,
pilot, preamble or zero) enters as v × 2^s for s ≥ 0, and as floor(v / 2) for
s = −1, in both parts. Since \|I\| + \|Q\| then stays below 32,768, no rotation can
take a part out of range.

IFFT
----

The IFFT has stages 1 to 11. Stage s has half-block size H = 2^(11 − s), and
an N-point symbol uses stages e = 12 − log2 N to 11. The symbol's N input
values a[k] pass through the stages in order. At each stage, for every block
of 2H values and each i below H, with x = a[i] and y = a[i + H] of the block:

- a[i] becomes half(x + y) and a[i + H] becomes half(x − y), where
  half(z) = (sat((Re z + 1) >> 1), sat((Im z + 1) >> 1)) with an arithmetic
  shift,
- then every a[n] becomes rotate(a[n], m_s(n)).

After the last stage, a[n] is time sample t = bitrev(n), the log2 N-bit
reversal of n. The result is the inverse DFT of the input divided by N,
apart from rounding.

rotate(z, m) turns z by exp(+j2πm/2048), for m from 0 to 2047. With
g = m div 512 and r = m mod 512:

- if r = 0, w = z;
- otherwise w = (sat((Re z × C − Im z × S + 2^14) >> 15),
  sat((Re z × S + Im z × C + 2^14) >> 15)), with (C, S) = W(r) for r up to
  256 and (C, S) = (sine of W(512 − r), cosine of W(512 − r)) above;
- then w is multiplied by j^g: (−Im w, Re w) for g = 1, (−Re w, −Im w) for
  g = 2 and (Im w, −Re w) for g = 3.

sat() limits to −32,768 to 32,767, and so does every negation.

The stages form groups, each ending in a general twiddle multiplier, except
the last.

===================== =====================================
TWIDDLE_MULTIPLIERS   Groups of stages
===================== =====================================
2                     1–4, 5–8, 9–11
3                     1–3, 4–6, 7–9, 10–11
4                     1–3, 4–5, 6–7, 8–9, 10–11
===================== =====================================

Let b_t(n) be bit 11 − t of n for t ≥ e, and 0 for t < e. For stage s in the
group from f to l:

- for s < l, m_s(n) = 2048 × b_(s+1)(n) × Σ (t = f to s) b_t(n) × 2^(t − s − 2);
- for s = l < 11, m_s(n) = Σ (t = f to l) Σ (j = l + 1 to 11)
  b_t(n) × b_j(n) × 2^(t − j + 10), modulo 2048;
- m_11(n) = 0.

The first general multiplier reads W(r) from table 1, the second from table 2.
Every other rotation uses the standard value of W(r), which equals what a
correctly loaded table holds: W(128) = (30274, 12540) and W(256) =
(23170, 23170), and in general round(32768 cos 2πr/2048) and round(32768 sin
2πr/2048), each limited to 32,767.

Output scaling
--------------

Each time sample y is scaled by d = G − s, with G the carrier's OUTPUT_SHIFT
and s the symbol's shift: sat(y × 2^d) for d ≥ 0 and
sat((y + 2^(−d − 1)) >> −d) for d < 0, in both parts.

Conjugation
-----------

From release 1.1, a data or preamble symbol taken with CONJUGATE = 1 leaves
as the complex conjugate of its scaled samples. Every output sample of the
symbol, cyclic prefix included, carries (I, −Q), where I and Q are the parts
after the output scaling and −(−32,768) gives 32,767. A scaled Q that was
limited to 32,767 therefore leaves as −32,767, and one limited to −32,768
leaves as 32,767. I, and the timing, order and framing of the output, are
unchanged. A symbol taken with CONJUGATE = 0 leaves exactly as in release 1.0.

Like the carrier's other settings, CONJUGATE is taken when the symbol's
header is accepted, so a write between symbols changes only the symbols whose
headers come after it. A core reset returns it to 0. Release 1.0 ignores bit 5
of CARRIER_CONTROL, and sends every symbol as with CONJUGATE = 0.

Output stream
-------------

Each symbol leaves as N + N/8 samples: the cyclic prefix, time samples
7N/8 to N − 1, followed by samples 0 to N − 1. Two samples go in each beat, so
a 2,048-point symbol takes 1,152 beats and a 1,024-point symbol 576. On every
beat of a symbol ``m_dfe_tuser[5:0]`` is its tag and bit 6 is 0. Bit 7 is 1 on
the first beat, and ``m_dfe_tlast`` is 1 on the last. Symbols leave whole and
in the order of their headers.

Once a symbol's first beat has been sent, ``m_dfe_tvalid`` stays high until
its last beat when the output runs at the nominal rates, and it stays high
across symbols that are ready in time. The block sustains 716.8 Msps at the
nominal clocks, 32 antenna-carriers of 2,304 samples every 102.9 us.

Throughput
----------

When the output keeps up, symbols of one size start at the generator at
intervals of at most N + 32 cycles. The start of a
symbol waits for three things: all its payload in the map buffer, the
cyclic-prefix slot that it will fill being free or having at most R samples
still to leave before it is empty, and, after a larger symbol, N1 − N2 cycles
after the end of the larger one. The samples still to leave count those of a
symbol still arriving from the IFFT and, for a slot waiting behind the other
slot, the other slot's unsent samples as well. R must lie in the window that
the output unit chapter derives for the smallest FFT size in use and the
dfe_clk rate: 666 to 1,491 at 2,048 points and 350 to 756 at 1,024 points at
the nominal dfe_clk, and at most 2,368 at 2,048 points with dfe_clk at
571.4 MHz. In release 2.0, with core_clk at 909 ps, the window is 395 to
1,354 at 2,048 points and 213 to 687 at 1,024 points at the nominal dfe_clk,
and R is at most 2,355 at 2,048 points with dfe_clk at 625 MHz. A smaller R
never causes a drop but can leave gaps in the output.
A value of 4,095 is reserved. A symbol
whose output would reach a slot that still has unsent samples is dropped and
raises ``status_event[2]``; with R inside the window of the specification this
does not happen.

Frame timing
------------

A TDD frame starts two cycles after the first cycle in which ``frame_strobe``
is high; a strobe held high starts one frame. The downlink subframe lasts
DOWNLINK_LENGTH × 1,024 core_clk cycles from that cycle, and the uplink
subframe lasts from its end to the next frame. Until the first frame after a
reset, and while DOWNLINK_LENGTH is 0, the block is in the downlink. In the
downlink every clock region runs. In the uplink each region stops when it is
idle and restarts on demand, which is seen at the ports only in TREADY: the
header of a data or preamble symbol taken at edge h into an empty input buffer
is held for exactly one cycle when the map region is stopped in the cycle that
follows edge h + 1, and a table load is not held. Packets may arrive in either
subframe and are processed alike. When each region stops and wakes, counted in
cycles from the events at these ports, is stated in the control unit chapter
(Region gating at the ports).

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain.

``core_rst_n``
  ``s_axis_tready`` falls in the same cycle, and rises again at the third
  core_clk edge after ``core_rst_n`` rises. The parser, configuration,
  scheduler, map buffer control, generator, IFFT control and cyclic-prefix
  buffer return to their reset state, and every symbol accepted before the
  reset is lost. Table contents are kept. If a symbol was being sent to the
  DFE, the DFE output stops within a few dfe_clk cycles, without TLAST, and
  stays idle until the first symbol accepted after the reset. The minimum
  length is 16 core_clk cycles. ``status_event`` is 0 from the first
  core_clk edge after ``core_rst_n`` falls, so a pulse that this edge would
  have started is lost. A write to an unused address whose beat is taken
  from the input buffer in the cycle in which the reset is asserted
  therefore raises no event.

``dfe_rst_n``
  ``m_dfe_tvalid`` falls in the same cycle, and ``m_dfe_tuser`` and
  ``m_dfe_tlast`` are 0 from the second dfe_clk edge with ``dfe_rst_n`` low.
  The reset abandons, without a status event, the symbol being sent at the
  port and, through the flush, the symbol that the cyclic-prefix buffer was
  reading out. Symbols already stored in the other slot are sent after the
  handshake, and the output then starts again with a whole symbol. A symbol
  that finds its slot still occupied is dropped with ``status_event[2]``.
  The minimum length is 8 dfe_clk cycles.

A reset shorter than its minimum length is not allowed, and the state of the
block after one is not specified.

No transfer completes on a port while the reset of its domain is asserted.
The first beat after a core reset ends may be accepted in the first cycle in
which TREADY is high.

Ordering where requests meet
----------------------------

============================================ =============================================
Requests                                     Outcome
============================================ =============================================
map-buffer write and generator read of one   the read is served, the write waits in its
bank in one cycle                            holding word; not visible at the ports
table load while a symbol that uses the      the load waits, with TREADY low, until no
table is queued or in flight                 queued or in-flight symbol uses the table
configuration write while symbols are        applies to symbols whose header follows it
queued
cyclic-prefix slot filled while unsent       the new symbol is dropped whole and
                                             ``status_event[2]`` pulses
core reset during an input transfer          the beat is not accepted
DFE reset during an output beat              the beat is not presented
both resets together                         each domain behaves as for its own reset
============================================ =============================================

Status events
-------------

====== ============================================================
Bit    Event
====== ============================================================
0      a beat was discarded by the parser
1      a packet was aborted
2      a symbol was dropped at the cyclic-prefix buffer
====== ============================================================
