Release 1.0
===========

The release run, release-1.0, was ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit 3f75dc4 into an empty build folder, with the
flow's default of 4 threads. It rebuilt synthesis and every layout stage to
GDS, ran the whole sign-off with ``--record``, then the own scripts, the
hand-off views and the layout picture on the same database. The layout is
the fourth routed layout's (record "Fourth routed layout"): the same flow and
settings gave the same database at 8 threads there and at 4 threads here,
with every sign-off figure equal.

Sign-off
--------

The sign-off command gave SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable. The record check
wrote its 19 figures to ``runs/signoff.csv``, since the layout had moved
them. An earlier whole run at commit 666c284, whose flow and settings are
the same, had compared them with the third layout's row without
``--record``, and passed that check as well.
Excerpt: ``runs/release_1_0_signoff.txt``.

::

    PASS  slack        45 of 45 items passed, 391 s
    PASS  clocks       13 of 13 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1066 s
    ir drop/VDD: 1.9416 % (at most 3), 13.6 mV at u_ifft_front.u_delay4.u_macro (150.438, 18.096)
    SIGNOFF PASS salamis_dlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own scripts
-----------

Every own script passed on the routed database, and every failing case
failed as it must. ``make signoff`` took 71.8 minutes in all.

=============================== ==========================================================
Script                          Result
=============================== ==========================================================
clock report                    PASS: at most 307.4 ps ``core_clk``, 199.6 ps
                                ``dfe_clk`` and 339.8 ps ``scan_clk`` (shift) at SS,
                                skew at most 37.7 ps; ``region_enable`` at least
                                +641.0 ps setup (SS) and +122.3 ps hold (FF)
power ratio                     PASS: 1.028 of 22.903 mW of standard-cell power, 4.49%
scan shift                      PASS: 8 chains, 7,783 flip-flops, 2,260 shifts, on the
                                routed netlist
reset check                     PASS: every control output known from cycle 1, RTL and
                                synthesized netlist
SLVT share                      PASS: 7.2% of 42,515 cells
floorplan check                 PASS: 52.9% placed; 51.0% at the floorplan, 53.8% routed
LEF check                       PASS: 996 M7 shapes, none in the eight bands
=============================== ==========================================================

``make handoff`` wrote the GDS, the abstract, the routed netlist, the SPEF,
five timing models (func at SS, TT and FF, shift at SS and FF), both
standalone SDCs and the clock-tree report into ``build/handoff/``. The
reference registers of the standalone SDCs are
``u_ifft_front.u_stage1.active$_DFF_P_`` for ``core_clk``,
``u_dfe_tx.tdata[51]$_DFF_P_`` for ``dfe_clk`` and
``u_config.lead_q[1]$_DFFE_PP_`` for ``scan_clk``. The layout picture in the
README was drawn from the same GDS.

Against the third routed layout
-------------------------------

=================================== ================= =================
Figure                              Third layout      Release 1.0
=================================== ================= =================
setup slack, sign-off               +36.1 ps          +29.6 ps
hold slack, sign-off                +12.6 ps          +12.4 ps
``scan_clk`` insertion, shift, SS   428.2 ps          339.8 ps
``core_clk`` insertion, SS          329.7 ps          307.4 ps
``dfe_clk`` insertion, SS           314.3 ps          199.6 ps
idle to full power                  4.61% (second     4.49%
                                    layout)
placed cells                        43,574            42,515
wire length                         293,993 um        290,479 um
IR drop, VDD and VSS                1.94%, 1.69%      1.94%, 1.69%
=================================== ================= =================

The third layout's clock figures are those measured again with the
corrected clock report (record "Fourth routed layout").

Not run
-------

``make ci`` ran separately on the same commit in a clean clone (15 targets
passed in 8.6 minutes). No fault was planted for the sign-off command's
faults check, and the macros have no layout of their own, so DRC and LVS
treat them as black boxes.
