Trial runs of release 3.0
=========================

Release 3.0 was first built in the development build, with the derivative's
plan and settings of commit 5046af1 and the source copy of 2.1, in three runs
through routing (tall-trial A to C), and then with its spares. Each run
changed one thing, chosen from the reports of the run before.

Synthesis and placement (A)
---------------------------

Synthesis at 909 ps with 2.1's gating settings gave a netlist byte for byte
that of 2.1 (35,388 cells, 72 gates from synthesis on 1,044 bits). The
floorplan stage printed the band widths, 162.32 um of 167.72 um in the north
band and 167.72 um in the south band, and placed every pin on its edge of 1.0
in the order of 1.0:

::

    outline: cells 5732 um2, macros 14724 um2, core 167.72 x 235.44 um
    north band: 162.32 of 167.72 um
    south band: 167.72 of 167.72 um
    west edge: 44 pins from 72.000 to 119.880 um, core_clk at 119.880 um
    east edge: 75 pins from 90.240 to 119.880 um, dfe_clk at 119.880 um
    south edge: 25 pins from 3.360 to 75.840 um, scan_clk at 11.000 um

The power grid stage left 12 warnings of a missing M5 to M6 via on VSS, all
at the lower edge of the front's lower row (y = 164.4 um), where an M6 strap
meets the macro edge; the macro grid reaches the core straps elsewhere, and
the IR check judges the result. Placement met timing at the slow corner with
OCV and uncertainty (``make path-classes``):

================= ========================= ==========================
Class             before repair             after repair
================= ========================= ==========================
multipliers       389 ends, -137.0 ps       none
ports             1 end, -13.2 ps           none
others            318 ends, -247.9 ps       none
all               708 ends                  none, worst +36.8 ps
================= ========================= ==========================

The others are the fan-out of the delay lines' ``phase`` registers, which the
repair buffers. Utilization was 53.0% of the core, 53.2% by the placer.
Density and spread by region (``make region-spread``, 10 um bins, density of
the free rows):

=========== ===== ===== ============= ============= ============ =====
Region      cells flops centroid (um) middle 90% x  middle 90% y peak
=========== ===== ===== ============= ============= ============ =====
map         1,050 1,045 54.7, 156.1   19.4 to 102.0 101 to 230   0.83
generator   325   324   53.5, 129.2   34.8 to 89.4  108 to 149   0.70
IFFT front  1,728 1,205 127.6, 169.2  74.9 to 157.3 119 to 230   0.70
IFFT back   3,528 3,450 40.5, 80.6    6.7 to 82.0   37 to 126    0.70
output      1,772 1,767 133.1, 103.1  89.0 to 165.7 92 to 116    0.68
all                                                              0.83
=========== ===== ===== ============= ============= ============ =====

The IFFT back settled west of the centre, over the front's tables and its
own pair, not at the centre of the middle band as planned, and left the
band east of the map banks to the front and the output. No bin went above
0.83, so the 93% of TD-3 did not arise.

The tree stage put the trunk centre at (78.7, 112.0) um and the ``scan_clk``
legs at 124.3 um to the ``core_clk`` mux without a repeater and 274.3 um to
the ``dfe_clk`` mux with three. After routing (A), the clock report on the
first routed tree gave:

=========================== ============= ==============
At SS                       func          shift
=========================== ============= ==============
latest sink                 318.6 ps      357.5 ps
skew over all regions       72.5 ps       72.5 ps
=========================== ============= ==============

The latest sinks were the front's ``u_delay_line1.read_word``, and the next
latest a macro pin of the front's upper row at 304.4 ps in func.

Shift mode missed its 350 ps by 7.5 ps. The 64 read word flip-flops of the
front's first delay line were the 25 latest sinks. Their four gates from
synthesis each stand at the centroid of 16 flip-flops that lie between the
two pin channels of the upper row, 30 um apart.

Setup repair on global routes (B)
---------------------------------

Run A's routing stage resized 6,880 cells, 5,189 of them to another
threshold voltage, although setup met going in (+10.8 ps), and the SLVT share
rose from 14.0% after the tree to 16.5%, as in 2.1. Run B limited that repair
to failing paths (``ROUTE_SETUP_REPAIR = failing``):

======================== ================ ========================
Routed layout            A                B
======================== ================ ========================
cells resized at route   6,880            6 (and 716 by hold repair)
SLVT share               16.5%            13.4%
setup, hold              +9.2, +5.6 ps    +10.1, +6.2 ps
======================== ================ ========================

Read word ungated (C)
---------------------

Run C keeps the enable multiplexers of the front's first read word
(``SYNTH_CLOCK_GATE_EXCEPT``), so its flip-flops hang on the leaves of the
front's regional tree: 35,362 cells and 68 gates from synthesis. Placement
met timing with +27.7 ps at 53% utilization.

============================ ================ ================
Routed tree at SS            A                C
============================ ================ ================
``core_clk``, func           318.6 ps         303.6 ps
skew, func                   72.5 ps          57.8 ps
``scan_clk``, shift          357.5 ps         342.5 ps
setup, hold (own layout)     +9.2, +5.6 ps    +11.7, +4.8 ps
============================ ================ ================

In run C the latest sinks were the front's ``u_delay_line4.read_word`` and
the map writer's ``magnitude_i`` (303.2 ps).

The tree stage's balance gave the front one delay cell and the output two,
and the region means came to 283 to 290 ps. The spares stage then placed 25
clusters for the 7,794 registers, and the routed layout with its spares had
+11.7 ps of setup, +9.3 ps of hold and an SLVT share of 12.9% by the layout
tool's own timing.

Equivalence
-----------

The synthesis script now writes the checker's hints in the same run as the
clock gating, and a gated level's ``make equivalence`` runs two proofs (commit
6ea0ee3). Each ran on 4 threads with a budget of 1,800 s:

============================================ ============= =============================================
Proof                                        Result        Note
============================================ ============= =============================================
2.0, synthesized against patched RTL         EQUIVALENT    21 s, registers free
2.0, routed against synthesized              EQUIVALENT    3 s, register by register
2.1, synthesized against patched RTL         INCONCLUSIVE  900 s; 72 gates without a partner, 1,797
                                                           registers of the RTL unknown
2.1, the same with the reset named           INCONCLUSIVE  the relation search used up its share at
                                                           1,401 s
2.1, then unset registers chosen after reset INCONCLUSIVE  share used at 1,375 s
2.1, then mode reset                         INCONCLUSIVE  share used at 1,410 s
2.1, routed against synthesized              EQUIVALENT    3 s, 44 spare flip-flops on one side
3.0 (run C), synthesized against RTL         INCONCLUSIVE  68 gates without a partner
3.0 (run C), routed against synthesized      EQUIVALENT    register by register
============================================ ============= =============================================

The 2.0 and 2.1 runs used the routed netlists of the release run release-2.1
and a new synthesis of each, byte for byte that of the release. A copy of
2.0's routed netlist with one AND2 changed to OR2 gave NOT-EQUIVALENT (exit 1)
in the second proof. In a small design, a gate from synthesis behind a
regional gate whose clock passes a logic cell, with ``test_mode`` held low,
stays inconclusive in the same way, and passes with a buffer in place of
that cell. Both misses are listed in the pending list.

Correction, made at release 3.1: the small design that this paragraph first
cited was not kept, and the statement that it also passed with the reset
named could not be reproduced. The small design now committed
(``tests/cases/equivalence/``, ``make equivalence-cases``) stays undecided
with the logic cell within a budget of 60 s, with or without the reset
named, and is proved in 3 s with a buffer. Given 1,800 s the checker
decided the logic-cell case after about 650 s, with or without the reset
(record "Equivalence of the gated levels with the reset named").
