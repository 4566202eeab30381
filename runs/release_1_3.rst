Release 1.3
===========

The release run of 1.3, release-1.3, was ``make signoff
ADDRESS_SIGNOFF_ARGS=--record`` from a clean checkout of commit b7fffb2 into
an empty build folder, with the flow's 4 threads and the sign-off command at
8 jobs. It rebuilt release 1.0 from synthesis to GDS and each ECO level on the
routed database of the one before, and judged the four levels one after
another, each with its own scripts and hand-off views beside its sign-off
run. It took 126 minutes in all. The routed DEFs of all four levels are byte
for byte those of the development builds (records "Release 1.2" and "First
runs of release 1.3").

Times
-----

``build/signoff_times.txt`` gave each level's build and judging:

============ ===================== ===================== ===============
Level        Built                 Judged                Verdict
============ ===================== ===================== ===============
1.0          12:33:31 to 12:40:26  12:40:26 to 13:08:29  SIGNOFF PASS
1.1          12:40:26 to 12:48:11  13:08:29 to 13:37:25  SIGNOFF PASS
1.2          12:48:11 to 12:52:23  13:37:25 to 14:08:18  SIGNOFF PASS
1.3          12:52:23 to 12:54:03  14:08:18 to 14:39:37  SIGNOFF OPEN
============ ===================== ===================== ===============

The first three levels were done 95 minutes after the start, where release
run release-1.2 took 232 minutes for the same three in sequence. Most of the
saving is inside each level: the clock report (six sessions), the two power
runs and the hand-off views now run beside the sign-off run on the cores that
it leaves, where they took about 47 minutes after it before. Every build after
the first finished while 1.0 was still being judged, so the builds add only
their first 7 minutes. Judging a level took 28 to 31 minutes. Little other
work ran on the machine meanwhile.

Sign-off
--------

Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS with 29, 30 and 30 checks passed,
the record check among them in each (21 of 21 figures within 2% of its row).
The level ``salamis_dlm-address`` gave SIGNOFF OPEN, with 28 checks passed
and the frozen check's M1 item open as listed in ``signoff/pending``; its
record check wrote 19 figures to ``runs/signoff.csv``. Excerpt:
``runs/release_1_3_signoff.txt``.

::

    OPEN  frozen       5 of 6 items passed, 379 s
            fail layer/M1: 21 changes: _02480_ (VIA12 new at 23.679 75.717), ... [open: tool: ...]
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  rtl          7 of 7 items passed, 1127 s
            note: not a full proof: 484 of 26027 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1433 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN salamis_dlm-address (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's other five items passed: the base layers (cells, places
and fill), pins, pin order, outline and clock tree are those of 1.2. The
21 changes on M1 are VIA12s that the fix added or removed; the drawn M1 mask is
unchanged (below).

Frozen figures
--------------

=============== ======= ====================================================
Figure          Value   Goal
=============== ======= ====================================================
cells added     0       0
cells removed   0       0
cells resized   0       0
cells moved     0       0
nets rerouted   22      none set: the fix's nets, and no other
=============== ======= ====================================================

Timing
------

The sign-off slacks are those of 1.2: +29.5 ps setup at SS and +10.3 ps hold
at FF, over both modes and every corner. ``make net-paths`` on the routed
databases of 1.2 and 1.3 (worst over the fix's 22 nets, then every other
path, setup and hold in ps):

============= ================== ================== ===================
Scene         through, 1.2       through, 1.3       other paths, both
============= ================== ================== ===================
func SS       +352.0, +57.4      +257.4, +81.9      +22.1, +33.1
func TT       +557.1, +33.0      +496.6, +49.2      +149.4, +20.5
func FF       +668.2, +17.8      +626.5, +29.1      +218.6, +10.3
shift SS      +6,228.3, +57.4    +6,140.1, +81.9    +3,497.1, +33.1
shift TT      +6,442.0, +33.0    +6,381.2, +49.2    +3,624.8, +20.5
shift FF      +6,558.1, +17.8    +6,514.3, +29.1    +3,694.7, +10.3
============= ================== ================== ===================

Own scripts
-----------

=============================== ==========================================================
Script                          Result on the database of 1.3
=============================== ==========================================================
clock report                    PASS: ``core_clk`` 307.4 ps at SS, skew at most 37.7 ps,
                                ``scan_clk`` in shift 339.8 ps; the region_enable group
                                +641.0 ps setup at SS and +122.3 ps hold at FF, all as in
                                1.2 to 0.1 ps
clock routing                   none of the 370 clock nets rerouted, no cell added
power ratio                     PASS: 4.50%
scan shift                      PASS: 8 chains, 2,266 shifts, the lengths and polarity
                                of 1.2
reset check                     PASS: every control output known from cycle 1, RTL of the
                                1.1 and 1.3 patches and routed netlist
SLVT share                      PASS: 7.1% of 42,969 placed cells
floorplan check                 PASS: 53.9%, 8 spare gates listed as used in
                                ``spare_c13`` (6) and ``spare_c14`` (2), every other spare
                                tied and open, worst register 31.9 um from a cluster,
                                25.9 um2 (0.07 points) left in the window
mask layers (DEFs)              base and M1: no shape added or removed; 12 layers changed,
                                all within M2 to M7 and V1 to V6
mask comparison (GDS)           every base layer and M1 the same; M2 to M7 and V1 to V6
                                changed
LEF check                       PASS: 1,005 M7 shapes, none in the eight bands
equivalence with the patched    EQUIVALENT (exit 0), against the RTL of the 1.1 and 1.3
RTL                             patches, registers free, 20 macros at their pins
=============================== ==========================================================

Every own script also passed on the databases of 1.0, 1.1 and 1.2, and every
failing case failed as it must, the two new spare cases and the row-pitch
case among them.

``make handoff`` wrote the views of release 1.3 into ``build/address/handoff/``,
with the spare list (361 lines, the used gates marked) and
``salamis_dlm_mask_layers.txt``.

Unchecked: the frozen check's M1 item by the sign-off command itself (open,
with the mask comparison standing in), fault coverage of any release (no
fault simulation or ATPG was run), and the top level's own timing with the
new views.
