Release 3.1
===========

The release run of 3.1, release-3.1, was ``make signoff
GRID_SIGNOFF_ARGS=--record`` from a clean checkout of commit a899d5e into an
empty build folder, with the flow's 4 threads and the sign-off command at 8
jobs. It rebuilt releases 1.0 to 3.0 as before, then release 3.1 on the
routed database of 3.0 with its spares, and judged the eight levels one
after another. It took 247 minutes. For its first 48 minutes it was held to
11 of the 15 cores, while the two-hour equivalence job ran on the other four
(record "Equivalence of the gated levels with the reset named"). Two earlier
starts of the same run were stopped within 40 minutes, when the trial runs
A and B of 3.1 found spacing faults in its grid stage (record "Trial runs of
release 3.1").
The routed DEFs of 1.0 to 3.0 are byte for byte those of release-3.0, and
the layout of 3.1 is that of grid-trial C.

Times
-----

============ ===================== ===================== ===============
Level        Built                 Judged                Verdict
============ ===================== ===================== ===============
1.0          10:41:13 to 10:49:18  10:49:18 to 11:20:22  SIGNOFF PASS
1.1          10:49:18 to 11:01:55  11:20:22 to 11:51:07  SIGNOFF PASS
1.2          11:01:55 to 11:08:01  11:51:07 to 12:15:19  SIGNOFF PASS
1.3          11:08:01 to 11:10:40  12:15:19 to 12:39:35  SIGNOFF OPEN
2.0          11:10:40 to 11:36:27  12:39:35 to 13:08:53  SIGNOFF PASS
2.1          11:36:27 to 11:48:10  13:08:53 to 13:40:16  SIGNOFF PASS
3.0          11:48:10 to 11:58:51  13:40:16 to 14:12:44  SIGNOFF PASS
3.1          11:58:51 to 12:00:08  14:12:44 to 14:47:19  SIGNOFF FAIL
============ ===================== ===================== ===============

The mutant runs of the 1.1 and 1.3 patches, which left CI in this release,
ran from 11:10:40 to 11:28:00 beside the builds: 12 of 12 and 13 of 13
caught. The power patch's mutants ran with 2.1's checks.

Sign-off
--------

Releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 gave SIGNOFF PASS against their
recorded rows, and 1.3 SIGNOFF OPEN with only the frozen check's M1 item
open, the ``tool:`` row of ``signoff/pending``, retried in this run: 21
VIA12 changes, as before (record check 21 of 21 on each of the seven). The
level ``salamis_dlm_tall-grid`` gave SIGNOFF FAIL with 28 checks passed and
one item failed, the release's own goal on the drop, and its record check
wrote its row to ``runs/signoff.csv``. The pending list of this checkout did
not yet hold that goal, so the verdict is FAIL and not OPEN. The row was
added after the run, with the cause that the trial runs found. Excerpt:
``runs/release_3_1_signoff.txt``.

::

    PASS  frozen       9 of 9 items passed, 323 s
    PASS  routing      5 of 5 items passed, 936 s
    PASS  ir           2 of 2 items passed, 2052 s
            note: static, with ideal supplies: VDD over its 6 pin shapes on M7; VSS over its 5 pin shapes on M7
    FAIL  goals        7 of 8 items passed, 0 s
            fail ir_drop_pct: 2.5897 (at most 1.5)

Figures of release 3.1
----------------------

=========================================== ==================== ====================
Figure                                      Release 3.0          Release 3.1
=========================================== ==================== ====================
open crossings of M5 and M6                 12 on VSS            none
static IR drop, VDD and VSS                 1.02%, 2.61%         1.02%, 2.59%
worst VSS node                              ``u_delay4``,        the same
                                            18.25 mV
cells added, removed, resized, moved                             0, 0, 0, 0
masks changed against 3.0                                        M5 (0.665 um2
                                                                 added), V5 (166
                                                                 cuts)
power at full load, TT (estimate)           136.37 mW            136.37 mW
setup, hold (sign-off)                      +19.9 ps, +8.9 ps    +19.9 ps, +8.9 ps
clock report                                                     arrivals those of
                                                                 3.0; 7 gate enable
                                                                 slacks 0.1 ps apart
routed netlist, timing models, SDCs                              byte for byte
                                                                 those of 3.0
abstract                                                         M5 obstructions
                                                                 differ (17 and 18
                                                                 rectangles)
=========================================== ==================== ====================

The own scripts of 3.1 passed but one: the open crossing check (none) and
its failing case on 3.0 (12), the grid stage's stop on 3.0's floorplan, the
netlist comparison, the clock report, the power comparison with 3.0 (at
most 100.1%, +0.00 mW in every class), the power ratio, the floorplan check
with the spares, the LEF check against 3.0's abstract, the mask comparisons
(M5 and V5 only), the clock routing comparison (no clock net rerouted), the
scan shift on eight chains, the reset check, the SLVT share, the SDC
comparison and the sixteen runs of ``make grade-bench``, each with the input
that must fail it. ``make lef-same`` failed: the abstract's M5 obstructions
differ near the 12 crossings, while its size, pins and supply pins equal
3.0's. The open crossing query found none on the routed databases of 1.0 to
2.1, 12 on 3.0 and none on 3.1. The own scripts of 1.0 to 3.0 passed but the
equivalence step of 2.1 and 3.0, as in release-3.0. The views of 3.1 went
into ``build/tall/grid/handoff/``.

Not run
-------

Fault simulation or ATPG, and the top level's timing with the views of 3.1,
which equal those of 3.0 but the abstract's M5 obstructions. Commits after
a899d5e change the pending list, the equivalence targets and their test
case, the run records and documents, and were not run as a whole release.
