Release 2.0
===========

The release run of 2.0, release-2.0, was ``make signoff
FAST_SIGNOFF_ARGS=--record`` from a clean checkout of commit f1251d5 into an
empty build folder, with the flow's 4 threads and the sign-off command at 8
jobs. It rebuilt releases 1.0 to 1.3 as before and, after them, the grade
from its own synthesis at 909 ps, with the outline and pins of the routed
DEF of 1.0 and its spares added by the stage of 1.2, and judged the five
levels one after another. It took 149 minutes in all. The routed DEFs of 1.0
and 1.3 are byte for byte those of release-1.3, and the grade's is that of
the development layout fast-derate (record "First runs of release 2.0").

Times
-----

============ ===================== ===================== ===============
Level        Built                 Judged                Verdict
============ ===================== ===================== ===============
1.0          17:14:42 to 17:21:26  17:21:26 to 17:49:30  SIGNOFF PASS
1.1          17:21:26 to 17:29:11  17:49:30 to 18:17:27  SIGNOFF PASS
1.2          17:29:11 to 17:33:19  18:17:27 to 18:48:45  SIGNOFF PASS
1.3          17:33:19 to 17:35:07  18:48:45 to 19:16:35  SIGNOFF OPEN
2.0          17:35:07 to 17:46:58  19:16:35 to 19:43:46  SIGNOFF PASS
============ ===================== ===================== ===============

The grade was built in 12 minutes on the cores that the sign-off of 1.0 left,
and was ready long before 1.3 was judged, so it added only its own judging of
27 minutes to the run. One whole sign-off ran at a time.

Sign-off
--------

Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS against their recorded rows, and
1.3 SIGNOFF OPEN with only the frozen check's M1 item open, as listed in
``signoff/pending`` (record check 21 of 21 figures within 2% on each of the
four). The level ``salamis_dlm_fast`` gave SIGNOFF PASS with 29 checks
passed, and its record check wrote 19 figures to ``runs/signoff.csv``.
Excerpt: ``runs/release_2_0_signoff.txt``.

::

    PASS  frozen       3 of 3 items passed, 315 s
    PASS  slack        45 of 45 items passed, 344 s
    PASS  bench        17 of 17 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1577 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS salamis_dlm_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the grade
--------------------

=========================================== ====================================
Figure                                      Release 2.0
=========================================== ====================================
setup, hold (sign-off)                      +23.4 ps (func, SS), +9.2 ps (FF)
core_clk insertion and skew, SS             299.6 ps, 28.2 ps
scan_clk insertion, shift mode, SS          330.7 ps
region_enable group                         +623.8 ps setup (SS), +130.0 ps hold
                                            (FF)
static IR drop, macro powers for 1.1 GHz    VDD 2.13%, VSS 1.85%
idle to full standard-cell power            4.61% (1.153 of 25.002 mW)
power at full load, TT                      200.5 mW, 175.5 mW of it macros
SLVT share                                  9.7%
utilization, routed                         54.0%, 14.7 um2 left in the window
synthesized and placed cells                36,728; 42,456 and 360 spares
frozen check against 1.0                    pins, pin order and outline, 0 changes
output rate, overhead                       716.85 Msps, 22 cycles
=========================================== ====================================

Every own script passed on the grade's routed database: the clock report,
the power ratio, the floorplan check with the pins of 1.0, the LEF check
against the abstract of 1.3, the scan shift on eight chains, the reset check,
the SLVT share, the equivalence checker against the patched RTL, the SDC
comparison and the sixteen runs of ``make grade-bench``, each with the input
that must fail it. The grade's views went into ``build/fast/spares/handoff/``.

Not run
-------

Fault simulation and ATPG, and the top level's own timing with the grade's
views. The rtl check rests 486 of 26,027 compare points on random cycles, as
at every level; the equivalence checker proved the routed netlist.
