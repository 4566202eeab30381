Output region
=============

The output region turns the bit-reversed IFFT output into cyclic-prefixed
symbols and hands them to the DFE clock domain. The cyclic-prefix buffer
(``dlm_cp_buffer``) stores each symbol in one of two slots and reads it back
in time order, two samples per cycle. The output FIFO (``dlm_out_fifo``)
carries these beats across to ``dfe_clk``, where the DFE transmitter
(``dlm_dfe_tx``) presents one beat per cycle on the ``m_dfe_`` port. Pointers
and handshake signals cross through ``dlm_sync``, a two-stage synchronizer.

============= ================================== ====================================
Clock         Source                             Logic
============= ================================== ====================================
output_clock  core_clk through the output gate   cyclic-prefix buffer, FIFO entries
              (``region_enable[3]``)             and write pointer
always_clock  ungated core_clk                   FIFO handshake on the core side,
                                                 read-pointer synchronizer, level
dfe_root      dfe_clk                            FIFO read side, DFE transmitter
============= ================================== ====================================

Cyclic-prefix buffer
--------------------

Storage
~~~~~~~

The buffer holds two slots of 2,048 samples in four banks of
``dlm_sram_256x128`` (``u_bank_0`` to ``u_bank_3``). Word k of a slot holds
four time samples of the symbol, one per lane.

====== ======== ===================== =====================================
Lane   Bits     Time sample           Input position within the group of 4
====== ======== ===================== =====================================
0      31:0     k                     4m
1      63:32    k + N/4               4m + 2
2      95:64    k + N/2               4m + 1
3      127:96   k + 3N/4              4m + 3
====== ======== ===================== =====================================

Word k is stored in bank k mod 4 at address 128 × slot + k div 4, so bit 7 of
the address selects the slot. Because N/4 is a multiple of 4, time sample s
lies in bank s mod 4, lane s div (N/4), at address 128 × slot +
(s mod N/4) div 4.

Writing
~~~~~~~

The IFFT outputs are registered at the buffer's input, so every decision
below is taken one cycle after the sample is on ``in_valid``. ``in_tag`` and
``in_size`` are read with ``in_first``, and ``in_size`` is the FFT size code
of CARRIER_CONTROL (0 for 128 points to 4 for 2,048). IFFT output
position n carries time sample bitrev(n), and the group of positions 4m to
4m + 3 fills word k = bitrev(4m), which equals the (log2 N − 2)-bit reversal
of m. The first three samples of a group are collected in lane registers, and
the fourth completes the word in the holding register together with its bank
and address. The holding word is written in the first cycle in which the
reader does not use its bank.

Reading
~~~~~~~

A symbol is read only after its last word has been written. The reader sends
time samples 7N/8 to N − 1 and then 0 to N − 1, two per beat, so beat b holds
the samples at positions 2b and 2b + 1 of that sequence. Both samples of a
beat lie in the same word index of two adjacent banks (bank pair 0 holds banks
0 and 1, pair 1 holds banks 2 and 3), at the same address and lane. A beat
takes four cycles from the read decision to the FIFO: the decision registers
the address, the banks are read, the lane and pair are selected into the
write register, and the FIFO stores the entry at the next edge.

========= ======= ==========================================================
Bits      Field   Contents
========= ======= ==========================================================
31:0      low     sample 2b of the beat
63:32     high    sample 2b + 1 of the beat
69:64     tag     the symbol's tag
70        \       reserved, 0
71        first   1 on beat 0
72        last    1 on beat 9N/16 − 1
========= ======= ==========================================================

Bits 71:64 become ``m_dfe_tuser`` and bit 72 ``m_dfe_tlast``.

Bank conflicts
~~~~~~~~~~~~~~

Each bank has one port, and the reader has priority. A read uses one bank pair,
given by bit 1 of the sample position. That bit toggles with every beat, so two
consecutive read cycles always use different pairs. A symbol starts at 7N/8
(pair 0) and has an even number of beats, so the alternation also holds from
one symbol to the next. After a flush the reader is idle for the whole
handshake. A held word therefore waits at most one cycle for its pair, and
since a new word completes only every four cycles, one holding word is enough.
The writer and the reader never use the same slot at the same time, so a read
never meets a word that is still being written.

Slots
-----

Symbols take the slots in turn. A symbol whose first sample arrives while the
next slot still has unsent samples is dropped whole: ``event_drop`` pulses for
one cycle, nothing is written and the slot is left as it was. The dropped
symbol still uses up its turn and its claim, so the next symbol goes to the
other slot. A slot is released when the reader issues the last
read of its symbol, or when a flush abandons the symbol being read. The reader
sends the slots in the order in which they were filled.

Each start at the generator (``symbol_start``, the generator's take of a
descriptor) claims the next slot in turn, and the claim ends when the symbol's
first sample arrives. ``next_remaining`` describes the slot that the next start
would claim. It is 4,095 while an earlier start still claims that slot, 0 when
the slot is free, and otherwise the number of samples that must still leave
before the slot is empty: the slot's unsent samples while the reader sends it,
those plus the other slot's unsent samples while the slot is stored and waits
for the reader, and its unsent samples plus the samples not yet received while
it is being written. A sample counts as sent once the reader has decided its
beat. Values above 4,095 are given as 4,095, and the value is registered. ``busy`` is high while a claim is open,
either slot holds a symbol, a symbol is being received, the holding word is
full or a beat is in the read pipeline. While ``fifo_flush`` is high the
reader issues nothing, and a symbol that it has started is abandoned and its
slot released. The reader then starts with the next stored symbol from its
first beat.

Start lead
----------

The scheduler lets the generator start a symbol when ``next_remaining`` is at
most R, the START_LEAD register. Let Ls(N) = N + 41 be the number of core_clk
cycles from that decision to the cycle in which the symbol's first sample is
on ``in_valid``: 9 cycles through the generator and the pilot unit, L(N) =
N + 32 through the IFFT. Let S = 9N/8 be the samples of one output symbol and
r the output rate in samples per core_clk cycle, 0.7168 at the nominal
dfe_clk. R must satisfy two conditions.

The slot must be empty when the first sample is decided, one cycle after it
arrives. With the FIFO at its level the reader issues one beat for every beat
that the DFE takes, so R samples leave in about R/r cycles. The last of them
can leave later for two reasons. The phase between the clocks adds up to one
dfe_clk period. The reader also issues in bursts, because ``full`` rises at a
level of 12 while up to five beats are still in the read pipeline. It issues
up to seven beats in consecutive cycles and then none until the FIFO has room
again, so the last beat of a slot can leave up to about two more dfe_clk
periods after R/r. The allowance A covers three periods of the nominal
dfe_clk, A = ceil(3 × 2,790 ps / T) cycles at a core_clk period T, which is
9 cycles at 1.0 ns. For R up to S this gives

  R ≤ r × (Ls(N) − A)

A value above S lets a start be decided while the claimed slot is still being
written. Its last samples then arrive one per cycle, and the reader needs S/r
cycles after them, which gives R ≤ S + Ls(N) − A − S/r. This holds only where
the reader empties a slot faster than the generator fills one (r ≥ 9/8), as
in the back-to-back run.

At the nominal rate the symbol must be stored before the other slot runs dry,
so that the output goes on without a gap. Its last sample arrives at
Ls(N) + N − 1 and its first beat is issued at most 6 cycles later. By then the
reader must not yet have finished the R remaining samples and the whole
previous symbol, which gives

  R ≥ r × (Ls(N) + N + 5) − S

Each bound is rounded inward to a whole sample. At 1.0 ns the window is:

================= ======= ======== ========== ==========
dfe_clk           N       Ls(N)    Lowest R   Highest R
================= ======= ======== ========== ==========
358.4 MHz         2,048   2,089    666        1,491
358.4 MHz         1,024   1,065    350        756
358.4 MHz         512     553      192        389
358.4 MHz         256     297      112        206
358.4 MHz         128     169      73         114
571.4 MHz         2,048   2,089    none       2,368
571.4 MHz         512     553      none       616
571.4 MHz         128     169      none       178
================= ======= ======== ========== ==========

At another dfe_clk rate the same bounds hold, with A taken from three
periods of the slower of dfe_clk and 2,790 ps.

One value from 666 to 756 serves both nominal sizes. The reset value of
START_LEAD (1,024) lies in the 2,048-point window only. At 571.4 MHz
(dfe_clk period 1.75 ns) the reader is faster than the generator, so the
output has gaps between symbols and only the upper bound applies. The
back-to-back run's leads of 2,336, 600 and 160 lie inside this window. A
smaller R is always safe against drops and only costs throughput. A symbol
that finds its slot occupied, because R is too large or because the output
was stopped by a reset, is dropped as described above.

An allowance for the phase alone is not enough. Releases 1.0 to 1.3 allowed
3 cycles and gave 761 as the top at 1,024 points, and a 1,024-point stream at
1.0 GHz drops symbols from a lead of 758. At 909 ps, 4 cycles would end the
2,048-point window at 1,358, and a run of the workload kind with that lead
drops a symbol. The verification chapter lists the probes at 1.0 GHz and at
909 ps (Start lead probes).

Start lead at 909 ps
~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs core_clk at 909 ps with the same dfe_clk. Ls(N) keeps its
cycle count, r falls to 2 × 0.909 / 2.79 = 0.6516 samples a cycle at the
nominal dfe_clk, and A rises to ceil(3 × 2,790 / 909) = 10 cycles, so the
window moves:

================= ======= ======== ========== ==========
dfe_clk           N       Ls(N)    Lowest R   Highest R
================= ======= ======== ========== ==========
358.4 MHz         2,048   2,089    395        1,354
358.4 MHz         1,024   1,065    213        687
358.4 MHz         512     553      122        353
358.4 MHz         256     297      76         187
358.4 MHz         128     169      53         103
625.0 MHz         2,048   2,089    none       2,355
625.0 MHz         512     553      none       612
625.0 MHz         128     169      none       176
================= ======= ======== ========== ==========

One value from 395 to 687 serves both nominal sizes, and the reset value of
START_LEAD again lies in the 2,048-point window only. The back-to-back case
of the grade runs dfe_clk at 1.60 ns (625 MHz, r = 1.136), where its leads of
2,336, 600 and 160 lie inside the window. The runs ``lead_2048_low``,
``lead_2048_high``, ``lead_1024_low`` and ``lead_1024_high`` take START_LEAD
at each end of the two nominal windows.

Output FIFO
-----------

The FIFO has 16 entries of 73 bits, built from flip-flops that are written on
output_clock and read on the DFE side through a 16-way multiplexer. The write
and read pointers are 5-bit binary counters with registered Gray copies, and
only the Gray copies cross. An entry is read only after the write pointer that
covers it has been synchronized, and the core side reuses an entry only after
the read pointer that frees it has been synchronized.

==================== ============== ================ ===========================
Signal               From           To               Synchronizer instance
==================== ============== ================ ===========================
``write_gray``       output_clock   dfe_root         ``u_write_pointer_sync``
``write_hold``       always_clock   dfe_root         ``u_write_control_sync``
``read_gray``        dfe_root       always_clock     ``u_read_pointer_sync``
``read_request``,    dfe_root       always_clock     ``u_read_control_sync``
``read_acknowledge``
==================== ============== ================ ===========================

Every synchronizer has two flip-flops per bit, ``stage_1`` and ``stage_2``,
and a scan chain must not end on ``stage_1``. Each crossing path, the entries
to the transmitter's registers included, must be shorter than one core_clk
period. The pointer synchronizers have no reset, and the control
synchronizers clear with the reset of their own domain.

Level and depth
~~~~~~~~~~~~~~~

The core side computes the level as the write pointer minus the synchronized
read pointer and registers ``full`` when it is 12 or more. A read decision in
cycle d sees the level of cycle d − 1, which does not yet include the beats
decided in cycles d − 4 to d. With ``full`` low the level was 11 or less, so
at most 16 entries are ever in use.

The pointer round trip is at most 9 core_clk and 4 dfe_clk cycles (20.2 ns):
up to 4 core_clk cycles for the read pointer to cross, one for the level
register, four for the read pipeline, and up to 4 dfe_clk cycles for the
write pointer to cross. The DFE side takes at most 8 beats in that time. The
core side refills the FIFO up to a level of 12 as soon as it sees space, so at
least 4 entries remain during a symbol and the DFE side never finds the FIFO
empty before the symbol's last beat.

Flush handshake
---------------

No pointer is ever cleared by a reset. A reset of either domain starts a
flush, in which both sides stop, and the pointers are cleared only after both
have stopped. The core side runs on always_clock, so it answers even while
the output region is stopped, and its state drives ``flush``, ``full`` and
``reset_busy``. The scheduler keeps the output region clocked while
``reset_busy`` is high.

=========== ============== =========== =========== =============================
Core state  ``write_hold`` stopped     clear       Leaves when
=========== ============== =========== =========== =============================
run         0              0           0           the read request is seen
request     1              1           0           the read acknowledge is seen
                                                   with the read pointer at 0,
                                                   outside a core reset
clear       1              1           1           the write pointer has been
                                                   cleared
release     0              1           0           the read acknowledge falls
=========== ============== =========== =========== =============================

A core reset puts the core side into request. While stopped, the core side
holds ``full`` and ``flush`` high and the FIFO takes no write.

=========== ================ ==================== ==============================
DFE state   ``read_request`` ``read_acknowledge`` Leaves when
=========== ================ ==================== ==============================
run         0                0                    ``write_hold`` is seen (to
                                                  acknowledge, read pointer
                                                  cleared)
stop        1                0                    ``write_hold`` is seen outside
                                                  a DFE reset (to acknowledge,
                                                  read pointer cleared)
acknowledge 0                1                    ``write_hold`` is seen low (to
                                                  run)
=========== ================ ==================== ==============================

A DFE reset puts the DFE side into stop. Outside run the DFE side holds
``empty`` high, so the transmitter presents nothing.

The sequence after the later of the two releases, for resets of at least the
interface's minimum length, is:

1. The DFE side sees ``write_hold``, clears its read pointer and raises the
   acknowledge (at most 3 dfe_clk cycles, the hold synchronizer having been
   cleared by a DFE reset).
2. The core side sees the acknowledge and the read pointer at 0 and enters
   clear (at most 4 core_clk cycles).
3. The write pointer is cleared at the next output_clock edge, and the core
   side releases ``write_hold`` one cycle later (2 core_clk cycles).
4. The DFE side sees the hold fall and returns to run, one dfe_clk cycle after
   the Gray write pointer has settled at 0 (at most 4 dfe_clk cycles).
5. The core side sees the acknowledge fall and returns to run, which lowers
   ``flush``, ``full`` and ``reset_busy`` (at most 4 core_clk cycles).

The handshake therefore ends at most 10 core_clk and 7 dfe_clk cycles
(29.5 ns) after the later release, and 9 core_clk and 4 dfe_clk cycles when
the core reset ends last. Both sides then run from pointers at 0 with an
empty FIFO, and the next beat written is the first beat of a symbol.

The read pointer is checked at 0 before the write pointer is cleared, and the
DFE side resumes only after the cleared write pointer has crossed, so neither
side ever compares a cleared pointer with an old one. A reset that arrives
during a handshake puts its side back into request or stop, and the handshake
runs again. At power-up both resets put the two sides into request and
stop, and the handshake ends in an empty FIFO with both pointers at 0.

After a core reset the DFE side sees ``write_hold`` within 4 dfe_clk cycles,
so the DFE port sends its last old beat at most 1 core_clk and 5 dfe_clk
cycles after ``core_rst_n`` falls. The symbol in progress ends without TLAST.
A DFE reset abandons, without a status event, the symbol being sent at the
port and, through the flush, the symbol that the reader was sending. Symbols
already stored in the other slot are sent after the handshake.

Resets
------

================ ================================= ==============================
Reset            Needs, at the synchronized reset  Why
================ ================================= ==============================
``core_rst_n``   2 core_clk cycles, no dfe_clk     the first edge loads the output
                 cycle                             region's enable and the second
                                                   reaches the buffer through the
                                                   gate, while the FIFO is cleared
                                                   by the handshake after the
                                                   release
``dfe_rst_n``    1 dfe_clk cycle, no core_clk      the request is held in the stop
                 cycle                             state until the core side
                                                   answers
================ ================================= ==============================

The interface's minimum lengths (16 core_clk and 8 dfe_clk cycles) cover
these, and they also make sure that the other side has stopped before the
release, which the duration above assumes. The interface allows no shorter
reset. The handshake alone still completes after one, and then ends the same
number of cycles after the other side has stopped.

DFE transmitter
---------------

The transmitter reads an entry in every dfe_clk cycle in which the FIFO is not
empty and registers it onto ``m_dfe_tdata``, ``m_dfe_tuser`` and
``m_dfe_tlast``, with ``m_dfe_tvalid`` high. In an idle cycle ``m_dfe_tvalid``,
``m_dfe_tuser`` and ``m_dfe_tlast`` are 0. It reads nothing during a DFE
reset. The top level gates ``m_dfe_tvalid`` with ``dfe_rst_n``, while
``m_dfe_tuser`` and ``m_dfe_tlast`` keep their values until the synchronized
reset clears them at a dfe_clk edge.

Verification
------------

The unit testbench (``tb/unit/output_tb.sv``) drives the buffer with
bit-reversed symbols of every size, with random tags, back to back and with
gaps, and runs the FIFO and transmitter at 1.0 ns and 2.790 ns with a random
dfe_clk phase. Every symbol is started with ``symbol_start`` Ls(N) cycles
before its first sample, and the random rounds use leads from 1 to Ls(N)
cycles. As in the block, a start waits while two claims are open, and a core
reset abandons every started symbol. The symbol that follows a reset is
started in the first cycle after the release and its first sample follows in
the next cycle. No start lead is applied, so drops happen wherever the slots
are full.

A reference of the slot rules follows every start, arrival, beat decision and
flush, with the store of each last word taken from the buffer, and
``next_remaining`` must equal it in every cycle. The reference also predicts
each drop, and ``event_drop`` must pulse for exactly those symbols. A
scoreboard checks every beat written into the FIFO against the symbol's
samples in output order, and every beat at the DFE port against those
written. A beat at the port must continue its symbol or, after a flush, start
a whole symbol written since then, and ``m_dfe_tvalid`` must stay high inside
a symbol unless a reset intervened. Each handshake is timed against the bound
above and must end with both pointers at 0.

============================================================ ======================
Case                                                         Result
============================================================ ======================
power-up with both resets, symbol right after release        pass
three 2,048-point symbols, the third dropped                 pass, 1 dropped
mixed sizes back to back and with gaps                       pass, 1 to 5 dropped
a 128-point and two 2,048-point symbols, a fourth dropped,   pass, 2 dropped
a fifth dropped while only the other slot is free, a sixth
stored in the other slot
uplink, output region stopping between symbols               pass
DFE reset, core reset and both, in mid-symbol, with a        pass
symbol right after the release
each reset and both while idle, pointers at 8 or 24, DFE     pass
reset with the output region stopped
the same with both pointers at 13                            pass
core reset 0 to 8 core_clk cycles and DFE reset 0 to 3       pass
dfe_clk cycles after a write-pointer change
core reset 0 to 3 core_clk cycles and DFE reset 0 to 2       pass
dfe_clk cycles after a read-pointer change
16 rounds of random resets, 1 cycle to twice the minimum,    pass
during random traffic
============================================================ ======================

The results are those of a run of the output unit testbench at commit
dbd73e3 (``make -f tools/out.mk out-test``, 41 s). Every case passed with
seeds 1 to 4 in both simulators, and from random register states as well as
from unknown. Each run started 138 symbols, of which 125 to 130 were stored
and 5 to 12 dropped, every drop as the reference predicted.
``next_remaining`` matched the reference in 113,624 to 124,770 cycles of each
run, and each of its five cases (claimed, free, written, read and waiting)
was reached. The 46 handshakes of each run, after 27 to 33 core resets and 23
to 26 DFE resets, took at most 22.53 ns against the bound of 29.54 ns. After
the two drops of the fourth case, the sixth symbol is stored in the slot that
the second symbol left, as the reference predicts.

Resets in the directed cases have the interface's minimum lengths. Three bad
inputs are seen to fail in both simulators: a symbol with two samples
swapped, a core reset that clears the write pointer directly with both
pointers at 13, which makes the DFE port send a stale entry, and a buffer
that adds the other slot's samples while the claimed slot is being read
(``next_remaining`` at 864 instead of 288 with seed 1).
