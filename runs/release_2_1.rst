Release 2.1
===========

The release run of 2.1, release-2.1, was ``make signoff
LP_SIGNOFF_ARGS=--record`` from a clean checkout of commit 5cc12f5 into an
empty build folder, with the flow's 4 threads and the sign-off command at 8
jobs. It rebuilt releases 1.0 to 2.0 as before and then release 2.1 from its
own copy and synthesis, with the outline and pins of the routed DEF of 1.0
and its spares added by the stage of 1.2, and judged the six levels one
after another. It took 186 minutes in all. The routed DEFs of 1.0
and 2.0 are byte for byte those of release-2.0, and the layout of 2.1 before
its spares is that of the development layout lp-trial (record "Trial runs of
release 2.1").

Times
-----

============ ===================== ===================== ===============
Level        Built                 Judged                Verdict
============ ===================== ===================== ===============
1.0          22:48:02 to 22:55:33  22:55:33 to 23:29:50  SIGNOFF PASS
1.1          22:55:33 to 23:04:57  23:29:50 to 23:57:56  SIGNOFF PASS
1.2          23:04:57 to 23:11:03  23:57:56 to 00:25:38  SIGNOFF PASS
1.3          23:11:03 to 23:13:06  00:25:38 to 00:56:55  SIGNOFF OPEN
2.0          23:13:06 to 23:24:20  00:56:55 to 01:24:40  SIGNOFF PASS
2.1          23:24:20 to 23:35:14  01:24:40 to 01:53:54  SIGNOFF PASS
============ ===================== ===================== ===============

Release 2.1 was built in 11 minutes beside the judging of 1.0, so it added
only its own judging to the run. One whole sign-off ran at a time.

Sign-off
--------

Releases 1.0, 1.1, 1.2 and 2.0 gave SIGNOFF PASS against their recorded
rows, and 1.3 SIGNOFF OPEN with only the frozen check's M1 item open, as
listed in ``signoff/pending`` (record check 21 of 21 figures within 2% on each
of the five). Every own script passed on those five databases. The level
``salamis_dlm_fast_lp`` gave SIGNOFF PASS with 29 checks passed, and its
record check wrote 19 figures to ``runs/signoff.csv``. Excerpt:
``runs/release_2_1_signoff.txt``.

::

    PASS  frozen       3 of 3 items passed, 317 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  clocks       13 of 13 items passed, 1113 s
    PASS  gatesim      24 of 24 items passed, 1311 s
    PASS  power        4 of 4 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  ir           2 of 2 items passed, 1732 s
    SIGNOFF PASS salamis_dlm_fast_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw caught 28 of 30 and 20 of 20. One survivor is the
equivalent output scaling constant of 2.0. The other ties the enable of the
IFFT front twiddle table's macro gate high, which opens the gate in every
cycle and changes no port, so the released testbench can't see it. The same
mutation in the RAM wrapper (``ram_gate_open``) is caught by the macro clock
checker in ``make power-mutants``, which caught all 16 of its mutants in this
run.

Figures of release 2.1
----------------------

=========================================== ==================== ====================
Figure                                      Release 2.0          Release 2.1
=========================================== ==================== ====================
power at full load, TT (estimate)           200.5 mW             136.4 mW
standard-cell power at full load            25.0 mW              23.6 mW
idle to full standard-cell power            4.61%                4.88%
setup, hold (sign-off)                      +23.4 ps, +9.2 ps    +26.9 ps, +5.6 ps
core_clk insertion and skew, SS             299.6 ps, 28.2 ps    312.7 ps, 49.6 ps
scan_clk insertion, shift mode, SS          330.7 ps             345.4 ps
port register skew                          not kept             28.8 ps
region_enable group, SS setup, FF hold      +623.8, +130.0 ps    +574.2, +118.8 ps
other gates' enables, SS setup, FF hold     none                 +235.1, +39.7 ps
static IR drop, VDD and VSS                 2.13%, 1.85%         1.40%, 1.20%
SLVT share                                  9.7%                 15.3%
utilization, routed with spares             54.0%, 14.7 um2 left 53.7%, 125.7 um2
                                                                 left
synthesized and placed cells                36,728; 42,456 and   35,388; 40,893 and
                                            360 spares           330 spares
frozen check against 1.0                    0 changes            0 changes
output rate, overhead                       716.85 Msps, 22      716.85 Msps, 22
                                            cycles               cycles
=========================================== ==================== ====================

Every own script of 2.1 passed but one: the clock report, the power
comparison with 2.0, the power ratio, the floorplan check with the pins of
1.0, the LEF check against the abstract of 2.0, the scan shift on eight
chains, the reset check, the SLVT share, the SDC comparison, the sixteen
runs of ``make grade-bench``, the port traces of those runs against 2.0's
(16 of 16 equal) and the power patch's mutants, each with the input that must
fail it. The equivalence checker ended INCONCLUSIVE on the routed netlist
against the patched RTL after its 1,800 s, as in the trial (record "Trial
runs of release 2.1", Equivalence), so ``make signoff`` ended with exit 2 on
that level. The miss stays in ``signoff/pending``. The sign-off command's rtl
and equiv checks passed on the same netlist. The views of 2.1 went into
``build/fast_lp/spares/handoff/``.

Not run
-------

Fault simulation or ATPG of the new chains, the top level's timing with the
views of 2.1, and a proof that the RTL of 2.1 equals that of 2.0 with each
macro gate taken as its enable (the port traces stand in).
