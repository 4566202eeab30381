Release 1.2
===========

The release run of 1.2, release-1.2, was ``make signoff
SPARES_SIGNOFF_ARGS=--record`` from a clean checkout of commit 1eef066 into an
empty build folder, with the flow's default of 4 threads. It rebuilt release
1.0 from synthesis to GDS and signed it off against its recorded figures,
built release 1.1 on that routed database and signed it off against its row,
then built release 1.2 on the routed database of 1.1 and signed it off,
recording its own row. The own scripts and the hand-off views ran on each
routed database. The run took 232 minutes in all, on a machine that also ran
two CI runs and development work meanwhile. The final DEFs of 1.1
and 1.2 are byte for byte those of the development builds (records "Release
1.1" and "First runs of release 1.2").

Sign-off
--------

Release 1.0 gave SIGNOFF PASS with 29 checks passed and release 1.1 with 30,
the record check among them in each (21 of 21 figures within 2% of its row).
The level ``salamis_dlm-spares`` gave SIGNOFF PASS with 29 checks passed, and
the record check wrote its 19 figures to ``runs/signoff.csv``. Excerpt:
``runs/release_1_2_signoff.txt``.

::

    PASS  frozen       6 of 6 items passed, 429 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 48 changes
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  rtl          7 of 7 items passed, 856 s
            note: not a full proof: 484 of 26027 compare points rest on 20000 random cycles (...)
    SIGNOFF PASS salamis_dlm-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The structure check passed with the spares in place, with no unlisted
constant output, unread input or undriven net, and the equiv check passed with
the 48 spare flip-flops, which feed nothing and have no partner in the
synthesis of 1.1. Neither needed an entry for the spares.

Frozen figures
--------------

=============== ======= ====================================================
Figure          Value   Goal
=============== ======= ====================================================
cells added     363     at most 382: 360 spares and 3 hold buffers on the new
                        scan inputs of ``u_perm_gen.walk_fields[33]`` (1) and
                        ``u_pilot.conjugate`` (2)
cells removed   0       0
cells resized   11      at most 11: the swaps
cells moved     2       at most 2: ``u_config.carrier[1].conjugate_q`` one row
                        up, ``u_ifft_back.out_conjugate`` five sites left
nets rerouted   126     none set
=============== ======= ====================================================

Timing
------

The sign-off slacks of 1.1 and 1.2, worst over every path, by mode and
corner (ps):

============ ============== ============== ============== ==============
Mode, corner Setup, 1.1     Setup, 1.2     Hold, 1.1      Hold, 1.2
============ ============== ============== ============== ==============
func, SS     +29.5          +29.5          +32.7          +32.7
func, TT     +178.4         +178.4         +20.3          +20.3
func, FF     +242.5         +242.5         +12.4          +10.3
shift, SS    +3,542.2       +3,542.2       +32.7          +32.7
shift, TT    +3,658.4       +3,658.4       +20.3          +20.3
shift, FF    +3,722.5       +3,722.5       +12.4          +10.3
============ ============== ============== ============== ==============

Only the hold at FF moved by more than 1 ps. Its worst path in 1.2 is a new
scan connection, from ``u_ifft_front.conjugate`` to the scan input of
``u_ifft_back.stage[9].register_delay.u_delay.line[106]``, one of the eleven
registers' own paths. Every other path, which neither starts nor ends at
one of the eleven, kept its worst setup and hold of 1.1 to 0.1 ps in each
mode and corner: +22.1 and +33.1 ps at SS and +218.6 and +12.7 ps at FF in
func, as ``make register-paths`` measured them with the flow's extraction on
both databases. The sign-off hold of 1.1 at FF, +12.4 ps, is one of those
paths, on the sign-off command's own extraction.

``make register-paths`` timed the eleven registers on the routed databases
of 1.1 and 1.2 with the flow's extraction
(``build/spares/layout/register_paths.txt``). The run made the table from
commit 1eef066; the figures here are from the same report run again on the
run's databases at commit dca9ada, which adds the other paths' row, and the
rows of the eleven did not change.
Slack in ps, release 1.1 / release 1.2, in func mode unless named. Hold in
shift mode equals hold in func mode at each corner, since the scan input's
hold is timed in both.

=================================== ============== ============= ============= ============ ====================
Register                            Into, setup SS Into, hold FF Out, setup SS Out, hold FF Shift into, setup SS
=================================== ============== ============= ============= ============ ====================
``u_config.carrier[0].conjugate_q`` 512.2 / 493.1  55.3 / 26.6   722.6 / 680.2 25.3 / 35.3  6467.0 / 5946.9
``u_config.carrier[1].conjugate_q`` 503.3 / 485.5  67.3 / 35.3   706.8 / 630.1 36.9 / 56.1  6458.2 / 5948.5
``u_ifft_back.out_conjugate``       516.3 / 499.5  54.8 / 22.3   577.4 / 568.3 35.1 / 38.3  6415.8 / 6098.2
``u_ifft_back.queue_conjugate[0]``  645.5 / 630.5  31.0 / 21.5   733.1 / 700.4 31.0 / 20.9  9575.5 / 6260.4
``u_ifft_back.queue_conjugate[1]``  670.2 / 655.3  31.9 / 23.7   734.3 / 700.4 31.9 / 21.5  9600.2 / 6260.5
``u_ifft_back.scale_conjugate``     659.4 / 643.3  46.5 / 28.8   727.2 / 697.0 51.9 / 24.4  9589.4 / 6377.0
``u_ifft_front.conjugate``          510.3 / 495.4  45.2 / 16.0   719.7 / 695.4 36.2 / 10.3  6483.4 / 6224.6
``u_map_writer.entry_0[46]``        548.4 / 531.2  26.5 / 21.7   697.7 / 657.7 31.0 / 26.6  9478.4 / 5957.4
``u_map_writer.entry_1[46]``        550.2 / 526.8  25.3 / 30.8   699.7 / 640.9 26.3 / 34.1  9480.2 / 6347.4
``u_perm_gen.walk_fields[33]``      614.4 / 599.2  41.0 / 21.0   722.5 / 690.6 47.9 / 30.8  9544.4 / 6347.7
``u_pilot.conjugate``               618.1 / 597.6  43.4 / 18.0   740.1 / 710.1 43.4 / 17.0  6516.2 / 6345.4
=================================== ============== ============= ============= ============ ====================

Setup into each register fell by 15 to 23 ps, the scan flip-flop's input
mux. Hold into each now includes its new scan input, and hold out of each its
path to the next flip-flop's scan input, the worst of which is the block's
+10.3 ps. No path of the eleven is short of its limit in either mode.

Own scripts
-----------

=============================== ==========================================================
Script                          Result on the database of 1.2
=============================== ==========================================================
clock report                    PASS: ``core_clk`` 307.4 ps at SS, skew at most 37.7 ps,
                                ``scan_clk`` in shift 339.8 ps; the spare flip-flops'
                                tied clock pins have no arrival and are not counted
power ratio                     PASS: 4.50% (1.031 of 22.928 mW)
scan shift                      PASS: 8 chains, 7,794 flip-flops, 2,266 shifts, the lengths
                                of the stage's log; 48 spare flip-flops set aside
reset check                     PASS: every control output known from cycle 1, patched RTL
                                and routed netlist (``scan_out`` not judged there)
SLVT share                      PASS: 7.1% of 42,969 placed cells, spares included
floorplan check                 PASS: 53.9%, 24 clusters of the kit, worst register
                                31.9 um from a cluster, growth 41.3 um2 of 60, 25.9 um2
                                (0.07 points) left in the window
LEF check                       PASS: 1,002 M7 shapes, none in the eight bands
clock routing                   the 8 leaf nets of the swapped registers rerouted, no new
                                sink, no other clock net moved
equivalence with the patched    EQUIVALENT (exit 0), registers free, 20 macros compared
RTL                             at their pins
spare leakage                   29.7 to 31.1 nW at TT and 374.8 to 422.0 nW at SS for the
                                360 cells, the range over the flip-flops' stored values
=============================== ==========================================================

Every own script also passed on the databases of 1.0 and 1.1, with the
figures of records "Release 1.0" and "Release 1.1", and every failing case
failed as it must, the four spare cases among them.

``make handoff`` wrote the views of release 1.2 into ``build/spares/handoff/``,
with the spare list ``salamis_dlm_spares.txt`` (360 cells).

Unchecked: the spares' faults, which are untestable by construction, fault
coverage of any release (no fault simulation or ATPG was run), and the top
level's own timing with the new views.
