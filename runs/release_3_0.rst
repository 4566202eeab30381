Release 3.0
===========

The release run of 3.0, release-3.0, was ``make signoff
TALL_SIGNOFF_ARGS=--record`` from a clean checkout of commit d318fd8 into an
empty build folder, with the flow's 4 threads and the sign-off command at 8
jobs. It rebuilt releases 1.0 to 2.1 as before and then release 3.0 from the
copy of 2.1 with its own synthesis and plan and its spares added by the stage
of 1.2, and judged the seven levels one after another. It took 230
minutes in all, the first hour beside a CI run of 8 cores. The routed DEFs of 1.0 to 2.1 are byte for byte those of
release-2.1, and the layout of 3.0, before and after its spares, is that of
the development run tall-trial C (record "Trial runs of release 3.0").

Times
-----

============ ===================== ===================== ===============
Level        Built                 Judged                Verdict
============ ===================== ===================== ===============
1.0          04:51:25 to 04:57:43  04:57:43 to 05:34:20  SIGNOFF PASS
1.1          04:57:43 to 05:06:16  05:34:20 to 06:09:58  SIGNOFF PASS
1.2          05:06:16 to 05:12:49  06:09:58 to 06:38:08  SIGNOFF PASS
1.3          05:12:49 to 05:15:32  06:38:08 to 07:10:25  SIGNOFF OPEN
2.0          05:15:32 to 05:32:00  07:10:25 to 07:41:55  SIGNOFF PASS
2.1          05:32:00 to 05:48:56  07:41:55 to 08:10:53  SIGNOFF PASS
3.0          05:48:56 to 06:03:08  08:10:53 to 08:41:27  SIGNOFF PASS
============ ===================== ===================== ===============

Release 3.0 was built in 14 minutes beside the judging of 1.0, so it added
only its own judging to the run. One whole sign-off ran at a time.

Sign-off
--------

Releases 1.0, 1.1, 1.2, 2.0 and 2.1 gave SIGNOFF PASS against their recorded
rows, and 1.3 SIGNOFF OPEN with only the frozen check's M1 item open, the
``tool:`` row of ``signoff/pending``, retried in this run (record check 21 of
21 on each of the six). The level ``salamis_dlm_tall`` gave SIGNOFF PASS with
29 checks passed, and its record check wrote its row to
``runs/signoff.csv``. Excerpt: ``runs/release_3_0_signoff.txt``.

::

    PASS  frozen       1 of 1 items passed, 295 s
    PASS  slack        45 of 45 items passed, 326 s
    PASS  clocks       13 of 13 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 1352 s
    PASS  power        4 of 4 items passed, 1495 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 1810 s
    SIGNOFF PASS salamis_dlm_tall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw caught 28 of 30 and 20 of 20, the other two proved
equivalent.

Figures of release 3.0
----------------------

=========================================== ==================== ====================
Figure                                      Release 2.1          Release 3.0
=========================================== ==================== ====================
die, core                                   41,245 um2, 39,485   41,249 um2, 39,489
                                            um2                  um2
power at full load, TT (estimate)           136.44 mW            136.37 mW
standard-cell power at full load            23.55 mW             23.47 mW
idle to full standard-cell power            4.88%                4.74%
setup, hold (sign-off)                      +26.9 ps, +5.6 ps    +19.9 ps, +8.9 ps
core_clk insertion and skew, SS             312.7 ps, 49.6 ps    303.6 ps, 57.8 ps
scan_clk insertion, shift mode, SS          345.4 ps             342.5 ps
port register skew, core_clk at SS          28.8 ps              9.9 ps
static IR drop, VDD and VSS                 1.40%, 1.20%         1.02%, 2.61%
SLVT share, SLVT leakage at TT              15.3%, 65.25 uW      12.9%, 55.89 uW
utilization, routed with spares             53.7%, 125.7 um2     54.0%, 10.9 um2
                                            left                 left
synthesized and placed cells                35,388; 40,893 and   35,362; 41,938 and
                                            330 spares           375 spares
output rate, overhead                       716.85 Msps, 22      716.85 Msps, 22
                                            cycles               cycles
=========================================== ==================== ====================

The VSS drop peaks at the IFFT front's fourth register file (18.3 mV). The
grid stage left 12 M5 to M6 vias out at the lower edge of the front's lower
row. Correction, made at release 3.1: this paragraph first placed the peak
at those crossings. The fourth register file stands east of them, and the
peak's cause is the missing VSS pin strap at the east end of the core
(record "Trial runs of release 3.1"). Every own script of 3.0 passed but one: the clock report, the
power comparison with 2.1 (at most 105%), the power ratio, the floorplan
check with the spares (25 clusters, worst register 32.6 um from one), the
LEF check of the pins' edges and order against the abstract of 2.1, the
scan shift on eight chains, the reset check, the SLVT share, the SDC
comparison and the sixteen runs of ``make grade-bench``, each with the input
that must fail it. ``make equivalence`` ended with exit 2, on 2.1 as on 3.0.
This run is at commit d318fd8, before the two-proof job of commit 6ea0ee3,
so it ran the single job of 2.1 (INCONCLUSIVE). The two-proof job ran on the
same netlists, byte for byte, in the development build (record "Trial runs
of release 3.0", Equivalence): the routed netlist against its synthesis is
proved, the synthesis against the RTL is not. Both misses are in
``signoff/pending``. The sign-off command's rtl and equiv checks passed on
both levels. The views of 3.0 went into ``build/tall/spares/handoff/``.

Not run
-------

Fault simulation or ATPG of the new chains, and the top level's timing with
the views of 3.0. Commit 6ea0ee3 and those after it change only the
equivalence job (the synthesis now also writes its hints, with netlists
unchanged), the pending list and documents, and were not run as a
whole release.
