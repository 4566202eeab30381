Equivalence of the gated levels with the reset named
====================================================

The synthesized netlists of 2.1 and 3.0 stay undecided against the patched
RTL. The job with the reset named had stopped at 1,401 s of its 1,800 s
budget (run lp-trial), so a job with the checker's default budget of
7,200 s was run on 2.1 to see whether the budget was what stopped it (review
finding R10-2). Its target, ``make equivalence-long``, runs outside CI and
the release run.

The long job on 2.1
-------------------

The netlist was 2.1's synthesis, byte for byte that of the release run
release-3.0. That run's synthesis came before the script wrote its hints,
so the hints came from a synthesis of the same sources with the current
script, whose netlist was again byte for byte the same. The job named
``core_rst_n`` and ``dfe_rst_n`` low for 4 cycles, as the earlier job did, and
ran on 4 threads pinned to four cores, from 10:00 to 11:24 (run eq-long).
For about ten minutes a short layout check shared those cores. It ended
INCONCLUSIVE (exit 2): the search for a relation between the registers used
up its share of the budget at 5,010 s and found none, none of the 72 gates
from synthesis had a partner, and 1,800 registers of the RTL stayed unknown.
The checker's summary lines are in ``tools/equivalence_long.log``.

=============================== ===================== =====================
Figure                          Reset named, 1,800 s  Reset named, 7,200 s
=============================== ===================== =====================
share used at                   1,401 s               5,010 s
clock gates paired              0 of 72               0 of 72
registers of the RTL unknown    1,800                 1,800
wall, CPU, memory                                     5,013 s, 11,278 s,
                                                      3.2 GB
=============================== ===================== =====================

Four times the budget left the same registers unknown and paired no gate,
so the budget is not what stops the proof. The job was not repeated on 3.0
and 3.1, and the pending rows stay with this attempt added.

The small design
----------------

``tests/cases/equivalence/`` holds the gated region in small: both clock
muxes and reset synchronizers of the RTL, a region enable register, the
regional gate with its test enable on ``test_mode``, and enabled 16-bit
words and a 16 x 16 product behind it, on which synthesis puts four gates
over 64 bits. ``buffer_clock_mux.v`` is the same mux with a buffer in place
of its and-or cell. ``make equivalence-cases`` synthesizes both with 2.1's
gating settings and hints, and runs the gated level's job on each, and the
long job's keys (the reset named) on the mux version, each with a budget of
60 s. It passes only on the outcomes below, and it failed, as it must, when
the reset-named case was expected to pass. In two runs it took 2 minutes:

=============================== ================== ============ =====================
Case                            Verdict            Time         Synthesis hints
=============================== ================== ============ =====================
clock through the mux cell      INCONCLUSIVE       52 to 54 s   did not serve
buffer in place of the cell     EQUIVALENT         3 to 5 s     served
mux cell, reset named           INCONCLUSIVE       52 s         did not serve
=============================== ================== ============ =====================

Run by hand with 1,800 s, the mux case was proved after 654 s and the
reset-named case after 626 s by the checker's own search, and the buffer
case in 2.1 s. Those two long runs overlapped the CI timing run on the same
cores for part of their time. Without the product, all three were proved
in 3 to 11 s. So the logic cell in the clock path stops the hints from
serving, and the checker's own search then has to find the relation alone,
which on the small design takes minutes and on 2.1 did not end in two
hours. Naming the reset does not change this. The pending rows first said
that the small design passed with the reset named. That statement rested on
a design that was not kept, could not be reproduced, and was taken out.
