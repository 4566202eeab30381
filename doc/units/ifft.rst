IFFT
====

The IFFT is a single-path delay-feedback pipeline with decimation in
frequency. It takes one complex 16-bit sample per cycle from the pilot unit
and returns one per cycle in bit-reversed order, bit-exact to the arithmetic
of the interface specification (sections IFFT and Output scaling). It is split
into two clock regions: ``dlm_ifft_front`` holds stages 1 to 4 and the first
general twiddle multiplier, and ``dlm_ifft_back`` holds stages 5 to 11, the
second general multiplier, the output scaling and the output framing. The
parameter ``TWIDDLE_MULTIPLIERS`` (2, 3 or 4) selects the grouping of stages
and has no effect on latency or throughput.

Pipeline
--------

Stage s has a delay line of H = 2048/2^s samples. Each stage is followed by
the rotation that its position in a group calls for. The first stage of a
group rotates by j alone, which is folded into the butterfly. The second and
third stages of a group rotate by multiples of π/4 and π/8 with constant
multipliers. The last stage of a group, other than stage 11, ends in a general
multiplier.

======= ====== =============================== ==================== ==================== ====================
Stage   H      Delay line                      2 multipliers        3 multipliers        4 multipliers
======= ====== =============================== ==================== ==================== ====================
1       1,024  4 x 128x64 (``u_delay1_0..3``)  j                    j                    j
2       512    2 x 128x64 (``u_delay2_0..1``)  π/4                  π/4                  π/4
3       256    1 x 128x64 (``u_delay3``)       π/8                  table 1              table 1
4       128    1 x 64x64 (``u_delay4``)        table 1              j                    j
5       64     1 x 64x64 (``u_delay5``)        j                    π/4                  table 2
6       32     registers                       π/4                  table 2              j
7       16     registers                       π/8                  j                    constant table
8       8      registers                       table 2              π/4                  j
9       4      registers                       j                    constant table       constant table
10      2      registers                       π/4                  j                    j
11      1      registers                       none                 none                 none
======= ====== =============================== ==================== ==================== ====================

The front ends after stage 4 in every setting, so its output is the stage 4
rotation for two multipliers and the stage 4 butterfly otherwise.

Butterfly and control
---------------------

``dlm_ifft_butterfly`` counts the position of each input sample within its
block of 2H. In the first half of a block it passes the delay-line output on
and stores the input. In the second half it sends half(x + y) on and stores
half(x − y). The half sum needs a 17-bit adder and never saturates. The half
difference reaches +32,768 only for x = 32,767 and y = −32,768, and is then
limited. A stage that starts a group stores −j times the half difference when
the rotation applies, computed as ((y − x) >> 1) for the real part and limited
to −32,767, so that stage has no rotation register.

Symbols are tracked by markers. A marker travels with the first sample of a
symbol through every register, and each unit counts its own sample index
from it. An active stage holds a pending flag for H cycles and sends the
marker on with the first half sum. A symbol of N points uses stages 12 − log2 N
to 11. In the front each stage latches whether it is used when a marker
reaches its input, and an unused stage passes its input through its output
register. The rotations need no such flag, because the index bits that select
the angle are 0 for a stage that the symbol does not use.

Delay lines
-----------

The delay lines of stages 1 to 5 are 1R1W register files with 64-bit words. A
word holds two consecutive samples, low sample in bits 31:0, so every macro
is written once and read once in every two cycles, always in the same cycle
and at different addresses.

``dlm_ifft_delay_memory`` collects the first sample of a pair in one register
and the second in another, and writes both as a word in the next cycle. The
read address runs two words ahead of the write address, and the word is
registered after the macro and then sent on one sample per cycle. Together
this delays every sample by exactly H cycles, which the butterfly needs from
its delay line. The word address of stage 1 has 9 bits, of which bits 8:7
select one of four macros, and stage 2 uses bit 7 to select one of two. The
bank of each read is registered so that the read data is selected in the
cycle in which it returns. Stage 5 uses 32 of the 64 words of its macro.

Stages 6 to 11 use shift registers (63 samples in all).

Rotations
---------

A rotation unit computes four products, Re z × C, Im z × S, Re z × S and
Im z × C, in one cycle and registers them. In the next cycle it adds them in
pairs with the rounding constant, shifts by 15 and saturates. The quadrant
turn j^g is folded into this step rather than applied as a negation after it:

- for an odd g the cosine and sine are exchanged before the products, so the
  real output is always built from the first two products and the imaginary
  output from the last two;
- a negated output is rounded with 2^14 − 1 in place of 2^14 and limited to
  −32,767, which equals a saturating negation of the rounded and saturated
  value.

For r = 0 the unit uses a factor of 2^15 in place of the cosine (or the sine
after the exchange) and 0 for the other, which returns z exactly.

The π/4 unit (``dlm_ifft_rotate_eighth``) needs only the products with 23,170.
The π/8 unit (``dlm_ifft_rotate_sixteenth``) forms six constant products
(30,274, 12,540 and 23,170 for each part) and selects four. Both take their
angle from the unit's own index counter in the cycle in which the sample
arrives, so they have a latency of 2 cycles.

A general unit keeps m_l(n) as a running sum. With A the group's index bits
in reversed order and B the index bits below the group, m = A × B × 2^(f − 1),
which grows by A × 2^(f − 1) per sample and restarts when B wraps.
``dlm_ifft_rotate_table`` reads the twiddle table at word r − 1 for r up to
256 and at word 511 − r above, where the cosine and sine are exchanged. Its
pipeline is index and address register, table read, read data register,
products and result, a latency of 5 cycles. The table is read only when r is
not 0. ``dlm_ifft_rotate_constant`` serves groups that start at stage 6 or
later, where r is a multiple of 32, from a table of the eight values
W(32k). It has a latency of 4 cycles.

Twiddle tables
--------------

Each general table unit owns one ``dlm_sram_256x32`` named ``u_twiddle`` (table
1 in the front, table 2 in the back). The macro is enabled for a table write
or a lookup. A write takes the address and is never combined with a read,
because the parser holds table loads while a symbol is queued or in flight.
The table must hold the standard W(r) of the interface specification, section
Tables.

Output scaling and framing
--------------------------

The back keeps a descriptor queue of two entries (size code, tag and
d = G − s as a 6-bit signed number), written at ``in_first`` and read when the
marker leaves stage 11. Two entries suffice because an entry waits 145 or 147
cycles and symbols start at least 128 cycles apart.

``dlm_ifft_scale`` adds 2^(−d − 1) when d is negative in its first cycle, and
in its second shifts the sum left by d + 15, keeps bits 47:15 and saturates.
``out_valid`` is high for exactly the N samples of a symbol, ``out_first`` and
``out_last`` mark the first and last, and ``out_tag`` and ``out_size`` change
with ``out_first`` and hold until the next one.

The front holds one descriptor, written at ``in_first``. Its latency is below
N for every size, so a symbol leaves the front before the next one enters,
and the back reads the descriptor when the marker arrives.

Busy
----

``busy`` of the front is high from ``in_first`` until the last sample of the
symbol is in the front's output register, from a counter loaded with
2N − 129 + P at ``in_first``, with P = 13 for two multipliers and 11
otherwise. ``busy`` of the back is high from ``in_first`` while the
descriptor queue holds an entry and while output samples are valid. With
these rules either region's clock can stop whenever its own ``busy`` and the
upstream ``busy`` are low.

Latency
-------

The latency L(N) counts from the cycle in which ``in_first`` is presented to
the cycle in which ``out_first`` is high. It is the same for every setting
of ``TWIDDLE_MULTIPLIERS``.

======= ======== ========
N       L(N)     Front
======= ======== ========
128     160      P
256     288      128 + P
512     544      384 + P
1,024   1,056    896 + P
2,048   2,080    1,920 + P
======= ======== ========

Every used stage adds H + 1 cycles and every unused stage 1, and the used
delays add up to N − 1. The eleven stage registers add 11 and the output
scaling 2. The rotations add 20 in every setting:

====================== ======================================= =====
Setting                Rotations                               Total
====================== ======================================= =====
2 multipliers          five of 2 (π/4, π/8), two of 5          20
3 multipliers          three of 2, two of 5, one of 4          20
4 multipliers          one of 2, two of 5, two of 4            20
====================== ======================================= =====

So L(N) = N − 1 + 11 + 20 + 2 = N + 32. The front takes P cycles plus the
delays of its used stages, and the back 147 cycles for two multipliers and 149
otherwise.

Symbols of one size may follow each other with no idle cycle. When the size
shrinks from N1 to N2, the next ``in_first`` must come at least N1 − N2
cycles after the last sample of the larger symbol, which is L(N1) − L(N2).
A growing size needs no gap.

Verification
------------

The reference model in ``tests/cases/ifft/gen.py`` follows the definitions
step by step. Against numpy's inverse FFT of the normalized input it agrees
within 3.7 LSB over all sizes and settings, and a check with one table word
exchanged fails with an error of 26 LSB. The unit testbench
``tb/unit/ifft_tb.sv`` chains front and back, loads both tables through the
table ports and runs two cases, each with free-running clocks and with each
region's clock stopped whenever its ``busy`` allows.

========== ========================================================================
Case       Contents
========== ========================================================================
sizes      18 random symbols of every size, back to back, growing without a gap
           and shrinking with the smallest gap, with shifts from −1 to 8
corners    full-scale QPSK at 2,048 and 1,024 points, 64-QAM with pilots at 4/3
           boost on bins 300, 812, 1,324 and 1,836, unnormalized full-range
           symbols that saturate rotations and negations, and output shifts
           from −3 to 16
========== ========================================================================

Every output sample, ``out_first``, ``out_last``, the tag, the size and the
latency are checked, and so are unknown values on the control outputs. All
twelve runs pass in both simulators. A table word loaded with its cosine and
sine exchanged makes the testbench fail, which shows that the check works.

Synthesis estimate
------------------

Synthesis of each region alone with the slow-corner RVT library, 1.0 GHz and
30 ps of uncertainty gave the counts below. They are estimates without
placement, and the macros are not counted.

===================== ======= ======= ========= =============================
Setting               Front   Back    Total     Worst slack (estimate)
===================== ======= ======= ========= =============================
2 multipliers         12,506  14,952  27,458    0 ps front, 5 ps back
3 multipliers         10,047  16,761  26,808    4 ps front, 1 ps back
4 multipliers         10,047  17,477  27,524    −14 ps back
===================== ======= ======= ========= =============================

The worst path in every case is the 16 x 16 product of a general multiplier.
The slack was taken with RVT cells alone, and the plan reserves LVT and SLVT
cells for these paths.
