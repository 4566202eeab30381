First runs of release 2.0
=========================

Release 2.0, the 1.1 GHz grade, was first laid out in the development build
from commit 9244fad (run fast-trial), with the outline and pins of the routed
DEF of the release run release-1.3, and then again from commit 89af5f0 with
the grade's own synthesis derate (run fast-derate). Both runs used the flow
of 1.0 unchanged apart from the settings in ``flow/fast.mk``.

Trial at 909 ps
---------------

Synthesis of the 1.3 function at 909 ps with the derate of 1.0 (1.10) gave
37,426 cells, 7,798 of them registers, and 5,025 um2 of cell area, against
4,927 um2 for the same function at 1,000 ps in release-1.3. Placement then
repaired every path. The report by class (``make path-classes``, slow corner,
placement parasitics, scan flip-flops, clock gates, OCV and uncertainty
included, clocks ideal) counts the failing endpoints after electrical repair
and before timing repair, and after the placement stage:

::

    fast-trial, before timing repair
    class            endpoints   worst_ps       tns_ps
    multipliers           229     -155.6      -5971.4
    ports                  40     -128.7      -4104.8
    others                225     -100.0      -7747.9
    failing               494
    fast-trial, placed: failing 0, worst slack +54.0 ps

No delay-memory read, map-buffer read or enable path failed. The worst port
path is ``s_axis_tvalid`` into the input register, and most of the others are
butterfly and delay-register inputs behind the multipliers. The repair of the
placement stage (threshold voltage, sizing and buffering) closed every class,
so no placement bound, floorplan move or RTL patch was needed. The same report
on the placed layout of release 1.0, timed with the grade's SDC, finds 279
failing endpoints (268 of them on multiplier paths, worst -61.1 ps, and 11
delay-register paths, worst -21.8 ps), which is the 91 ps that every path
loses at 909 ps (review case SG-5).

The trial routed with +13.9 ps of setup and +7.7 ps of hold slack in the
flow. The sign-off command's timing groups on it (``--only
slack,electrical,clocks,frozen``) passed, with setup slack +28.7 ps at SS,
hold slack +8.6 ps at FF, 286 ps of clock latency and 27 ps of skew, and the
frozen check passed on the outline, pins and pin order of 1.0.

Utilization
-----------

After the spare stage of 1.2 (26 clusters) the trial's routed utilization was
54.1%, and the floorplan check failed:

::

    final            6447       193      14724     39485     12432       54.1%
    utilization margin: -42.2 um2, -0.11 points to 54%, spares included
    FAIL utilization 0.541 is not within 0.02 of 0.52

The window is that of the release, 52 +/- 2%, and stays. Two changes were
tried. Power recovery after the clock tree's setup repair
(``repair_timing -recover_power 100``) changed no cell. Synthesis with the
layout's own late derate of 1.05 in place of 1.10 (fast-derate) gave 36,748
cells and 4,955 um2, 70 um2 less, and the routed layout kept its setup slack
(+14.2 ps in the flow). Placement repaired it as before:

::

    fast-derate, before timing repair
    class            endpoints   worst_ps       tns_ps
    multipliers           424     -148.5     -23557.3
    ports                  84     -372.7     -16117.3
    others                302     -102.0      -9291.4
    failing               810
    fast-derate, placed: failing 0, worst slack +33.9 ps

The derate of 1.05 is the grade's setting. With the 24 clusters that the
spare rules then placed, the routed utilization is 54.0%, 14.7 um2 under
the window's edge:

::

    final            6391       193      14724     39485     12488       54.0%
    utilization margin: 14.7 um2, 0.04 points to 54%, spares included
    pins: 146 equal to build/layout/final.def in shape, layer, place and order

Whole sign-off
--------------

The level's whole sign-off and own checks ran on fast-derate (``make
signoff-level`` in the grade's spare build, 43 minutes with the build). Every
check passed but the record check, which had no row for the level yet:

::

    PASS  bench        17 of 17 items passed, 687 s
    PASS  slack        45 of 45 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1855 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for salamis_dlm_fast: run once with --record, and commit it
    SIGNOFF FAIL salamis_dlm_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup slack was +23.4 ps (func, SS) and hold +9.2 ps (FF), static IR drop
2.13% on VDD and 1.85% on VSS with the macro powers for 1.1 GHz, and the
idle-to-full power ratio 4.61%. Every own check passed: clock report, power
ratio, floorplan check with the pins of 1.0, scan shift on eight chains, the
reset check, SLVT share (9.7%), the LEF check against the abstract of 1.3,
the SDC comparison and the grade's sixteen bench runs. The row is recorded by
the release run.

Bench
-----

The grade's copy of the bench and cases (``make grade-bench``) passed all 12
released runs and the four runs with the start lead at each end of the
derived windows at 909 ps: output rate 716.85 Msps in the workload and in
every lead run, and a symbol overhead of 22 cycles in the back-to-back run
with dfe_clk at 1.60 ns.

The start lead window with the allowance of the plan, ceil(2,790 / 909) = 4
cycles, ends at 1,358 samples at 2,048 points, and a workload run with that
lead dropped a symbol in probe runs at 909 ps. The reader's bursts, which the
allowance did not count, take up to two more dfe_clk periods, so the output
unit chapter allows three periods (10 cycles at 909 ps).
