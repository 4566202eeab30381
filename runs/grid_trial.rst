Trial runs of release 3.1
=========================

Release 3.1 was first built in the development build, on the routed database
of 3.0 with its spares, which is byte for byte that of the release run
release-3.0. Each run of the grid stage was judged by the sign-off command's
routing, power and ir checks alone (``signoff run --only``), with its own
output folder. Three runs were needed before the routing check passed, and
the drop target was missed in the last (grid-trial A to C). Two more, each
on a copy of the third, tested the cause of the drop (grid-trial D and E).

The crossings
-------------

The query found 12 open crossings on 3.0, all on VSS, each 120 by 12 nm, at
the lower edge of the three register files of the front's lower row. It
found none on the routed databases of 1.0, 1.1, 1.2, 1.3, 2.0 and 2.1 from
release-3.0, and none in the grid stage's databases of 1.0, 2.0 and 2.1.

::

    open crossing VSS M5-M6 at (106.884, 164.400) to (107.004, 164.412), overlap 0.120 x 0.012 um
    ...
    open crossing VSS M5-M6 at (146.084, 164.400) to (146.204, 164.412), overlap 0.120 x 0.012 um
    open crossings M5-M6: 12

Run A: the deck's tip spacing
-----------------------------

The first stage extended each strap down to the M6 strap's lower edge, or to
40 nm from the nearest M5 wire on its track, the tip-to-tip spacing of the
kit's KLayout deck (M5.S.2). Two crossings have a signal wire ending below
them. The routing check, which holds the layout to the technology LEF, found
both:

::

    FAIL  routing      4 of 6 items passed, 912 s
            fail rules/Lef58EolKeepOut/M5: 2 ... VSS and _08505_ at 146.084 164.209 um, VSS and _10152_ at 113.484 164.257 um
            fail rules/Metal_Spacing/M5: 2 ... VSS and _08505_ at 146.086 164.209 um, VSS and _10152_ at 113.478 164.257 um

The LEF's spacing table asks 72 nm of any M5 shape 25 nm wide or wider, and
the strap is 120 nm wide, so a strap's end needs 72 nm, not the 40 nm of a
plain wire's end.

Run B: the via pads
-------------------

The stage took the spacing of the strap's width from the technology LEF.
The routing check still found the same two places:

::

    FAIL  routing      4 of 5 items passed, 1367 s
            fail rules/Metal_Spacing/M5: 2 ... VSS and _08505_ at 146.086 164.226 um, VSS and _10152_ at 113.478 164.274 um

Both wires end in a VIA45, whose M5 pad reaches 11 nm past the wire's end
(``_08505_``: wire to 164.184 um, pad to 164.195 um), and the stage had
measured from the wire alone. It now counts the M5 pads of every via, signal
and supply.

Run C: routing clean, drop target missed
----------------------------------------

With the pads counted, the two short extensions end at 164.267 and 164.315 um
and hold arrays of 4 and 2 cuts. The other ten straps reach 163.868 um and
hold 16 cuts each. The routing check passed, and the kit's deck, run on a
clip of 46 x 8 um around the 12 crossings of 3.0 and of run C, found 166
markers more in run C, all V5.M6.AUX.2 on the new cuts, a rule that every via
array under a wide strap breaks and that the sign-off DRC does not judge
(stock blocks break it too); no other marker changed.

::

    PASS  routing      5 of 5 items passed, 527 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1297 s

=============================== ============================ ============================
Figure                          Release 3.0 (release-3.0)    Run C
=============================== ============================ ============================
open crossings                  12                           0
VDD drop, worst                 1.0169%, 7.12 mV at the      1.0169%, the same
                                back's ``u_delay5``
VSS drop, worst                 2.6074%, 18.25 mV at the     2.5897%, 18.13 mV, the same
                                front's ``u_delay4``         place
                                (163.704, 183.936 um)
VSS, ``u_delay2_0``             3.92 mV                      3.60 mV
VSS, ``u_delay2_1``             7.37 mV                      6.53 mV
VSS, ``u_delay3``               4.88 mV                      4.44 mV
full-load power                 136.37 mW                    136.37 mW
=============================== ============================ ============================

The per-macro figures are the worst node voltage of the ir check's VSS
table over each macro's pins. The repair lowers the drop of the three
register files above the crossings by 8 to 11%, but the worst VSS drop lies
elsewhere. ``u_delay4`` stands at the east edge of the core, from 159.5 to
167.9 um, and the nearest VSS strap on M7 is at 144.7 um. The M7 straps stand
in pairs in the 20 um spans between the bands kept for routes over the block,
VDD 4.7 um and VSS 14.7 um into each span. The last span, from 160 to 172 um,
is 12 um wide, so it holds the VDD strap at 164.7 um alone, and VSS has five
pins to VDD's six.

Runs D and E: a VSS strap at the east edge
------------------------------------------

To test that cause, a copy of run C's database got a VSS strap on M7 over
the whole height, as a sixth VSS pin, with an M6 to M7 array at each VSS
strap on M6 that it crosses, and the power and ir checks ran on its DEF. In
run D the strap stood at 167.400 to 167.944 um and crossed 22 VSS straps;
in run E at 166.000 to 166.544 um, and it crossed 55. Neither is a release
candidate, since the strap changes M7 and the abstract's supply pins. The
commands were a few lines of odb in the router's shell
(``dbSWire_create``, ``dbSBox_create`` with the grid's
``via6_7_544_544_7_2_340_80``, ``dbBPin_create``).

=============================== ========== ========== ========== ==========
VSS figure (mV)                 3.0        Run C      Run D      Run E
=============================== ========== ========== ========== ==========
node of ``u_delay4``            18.25      18.13      17.76      4.73
cells west of ``u_delay4``      9.17       9.03       8.81       2.96
cells east of ``u_delay4``      2.98       3.12       0.43       0.31
worst drop                      2.61%      2.59%      2.54%      0.93%
=============================== ========== ========== ========== ==========

The cells' figures are the worst cell terminal from 150 to 159.5 um (west)
and from 168 to 172 um (east), between 168 and 200 um in y. Run D missed the
straps that matter. The grid stage ends the six VSS straps on M6 over
``u_delay4`` at 166.564 um, just past the macro grid's last VSS strap on M5,
and run D's strap lay east of them. In the ir check's current table of run C
each of those six straps carries 1.1 to 1.5 mA west along 15 to 20 um of
M6 to the VSS strap at 144.7 um, while the VDD straps over the same macro
meet the VDD strap at 164.7 um above it. Run E's strap crosses them, and the
worst VSS drop falls to 0.93%, at a clock buffer near the middle of the
core. The cause of 3.0's VSS drop is therefore the missing VSS pin over the
east end of the core, not the 12 crossings. A drop of 1.5% needs a VSS strap
on M7 there, which changes the M7 mask and the abstract's supply pins, both
of which release 3.1 keeps as in 3.0.

Not run in these trials: the sign-off's other checks (the release run judges
them), and fault simulation.
