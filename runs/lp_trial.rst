Trial runs of release 2.1
=========================

Release 2.1 was first built in the development build, through the tree
stage, in twelve runs on the way to commit 7955160, and then routed with its
spares (run lp-trial). Each run kept the grade's settings and changed one
thing: how synthesis gates registers, or how the tree stage hangs the gates
on the tree. The figures are the tree stage's own, at the slow corner with
placement parasitics, where the release run of 2.0 read a latest arrival of
323.7 ps (299.6 ps once routed and extracted).

Synthesis
---------

Synthesis at 909 ps with clock gating on the units below the regional gates
gave 34,751 cells and 117 gates on 1,727 register bits, against 36,748 cells
without gating. The first exclusion patterns named units without a wildcard
and matched nothing, which synthesis does not report: the pattern must be
``u_unit.*``. The synthesis step also did not rerun when only the grade's
settings changed, since they were no prerequisite of it; both are fixed.

Gates on the tree
-----------------

============================================== ======================= =======================
Tree stage                                     Region means before     Latest register
                                               balance (ps)            (ps)
============================================== ======================= =======================
1. register gates held back, hung on the feed  map 351.7               559 (map writer)
   net of the nearest leaf, ICGx1 driving 16
   flip-flops where placement put it
2. as 1, one level up, a buffer behind each    map 390.9, others 280   548
   gate                                        to 337
3. the tree stage builds a tree behind each    map 350.2               461
   register gate, all nets in one run
4. as 3, gated nets first, then the regions    330, 342, 290, 313      364
5. as 1, each gate at the centroid of its      map 387.8 (holding      535
   flip-flops                                  registers still gated)
6. as 5, holding registers of the map writer   310.8, 318.5, 373.3,    not read
   left ungated (81 gates)                     278.2
7. as 6, the feed nets' drivers made BUFx16f   306.9, 303.0, 354.5,    not read
                                               278.3
8. as 6, gates of drive 4 (ICGx4)              294.8, 308.2, 311.8,    390 (CP buffer)
                                               275.0
9. as 8, a buffer for the gates of one feed    293.7, 307.0, 309.8,    387 (CP buffer)
   net, beside that net's driver               275.2
10. as 9, holding registers of the CP buffer   301.8, 296.1, 297.6,    336 (IFFT back)
    left ungated (72 gates)                    291.9
============================================== ======================= =======================

The causes, read from the paths and the gates' own delays:

- An ICGx1 driving 16 flip-flops took 60 to 80 ps at the slow corner, and
  189 ps for the map writer's holding registers, whose 16 bits spread over
  157 um because each word drives the pins of all four map banks. A leaf
  buffer takes 20 to 50 ps.
- Hung on a net one level up (run 2), the gates loaded the regional tree's
  widest nets and saw input slews of up to 445 ps.
- A tree behind each gate (runs 3 and 4) stands one or two levels below the
  registers around it, and balancing the regions through it moved every
  register later.
- Hung on the feed nets themselves (runs 5 to 7), 10 to 20 gates shared one
  net sized for its leaf buffers, with input slews of 85 to 185 ps. A buffer
  of their own at the gates' centroid (run 9, first form) put a long wire on
  the net above and 223 ps of slew at its input; beside the feed net's
  driver it does not.
- The CP buffer's holding registers spread over 30 to 50 um for the same
  reason as the map writer's.

The release configuration is run 10: register gates of drive 4, a proof of
its model first (``make gate-model-check``, 2 of 2 proved), the holding
registers of both writers ungated, and each group of gates fed by a BUFx16f
beside the driver of its leaf's feed net. The 1.0 to 2.0 builds are
unchanged by it: the grade's flow rerun with these scripts gave DEFs equal
to the release run release-2.0 from floorplan through tree stage.

Routed with spares (lp-trial)
-----------------------------

The run's layout was routed, its spares added by the stage of 1.2 and its
timing, clocks, logic and power judged with ``signoff run --only`` and the
own scripts:

=================================== ==================== ====================
Figure                              release-2.0          lp-trial
=================================== ==================== ====================
setup, hold (sign-off)              +23.4, +9.2 ps       +26.9, +5.6 ps
core_clk, SS: insertion, skew       299.6 ps, 28.2 ps    312.7 ps, 49.6 ps
scan_clk, shift mode, SS            330.7 ps             345.4 ps
port register skew                  not kept             28.8 ps (30 ps)
utilization, routed with spares     54.0%, 14.7 um2 left 53.7%, 125.7 um2
                                                         left
spare clusters                      24                   22, worst 32.2 um
SLVT share                          9.7%                 15.3%
power at full load, TT              200.5 mW             136.4 mW
standard-cell power at full load    25.0 mW              23.6 mW
macro clock pins and views          88.6 mW             26.0 mW
=================================== ==================== ====================

::

    full load (mW)                  base       new    change
    macros, from their views       88.60     25.99    -62.61
    macros, per-macro figure       86.90     86.90     +0.00
    clock tree                      5.77      4.92     -0.85
    registers                      12.28     11.56     -0.73
    logic                           6.95      7.07     +0.12
    full-load power      PASS  136.44 mW, limit 160.40 mW (80 % of 200.50 mW)
    standard-cell power  PASS  23.55 mW, limit 25.00 mW (the base's)

The macro saving, 62.6 mW, is the specification's estimate from the access
shares. The clock report passed with 4.6 ps left under 350 ps in shift mode.
The IFFT back region's latest register is behind a gate of its delay line
(``u_delay_line5.read_word``, 44 um of spread), and the balance brought the
other regions up to it, so its macro pins arrive at 327.6 to 340.3 ps in
shift mode at SS, inside the region's range of 2.1 but above its range of
2.0 (303.2 to 315.2 ps). The scan shift (8 chains), the reset check and the
equivalence of the netlist with its synthesis passed. Not run on this
layout: the whole sign-off, DRC and LVS, which the release run gives.

Equivalence
-----------

``make equivalence`` proves the routed netlist of 2.0 against its patched RTL
in under a minute. On the routed netlist of lp-trial it ended INCONCLUSIVE
(exit 2) after its 1,800 s, and so did five other jobs, none of which found
a difference:

============================================== ===================================================
Job                                            Outcome
============================================== ===================================================
routed netlist, the job of 2.0                 no relation between the registers found; the 72
                                               gates from synthesis paired with nothing
routed netlist, synthesis hints and clock      the same, 1,797 registers of the RTL unknown
gates taken as enables
synthesized netlist, the same job              the same
synthesized netlist, the reset named and held  the budget ran out at 1,515 s, 1,800 registers
for 16 cycles                                  unknown
synthesized netlist, mode settled              no relation found
synthesized netlist, registers paired by name  DFE output registers without a partner of the
                                               same name
============================================== ===================================================

The hints of the second and third jobs came from a second synthesis of 2.1
outside the project, run with a copy of the synthesis script to which one
line that writes the hints had been added at its end. That run gave a netlist
byte for byte that of the release run, but no committed script wrote the
hints, so those two jobs could not be rerun from the checkout. Since commit
6ea0ee3 the synthesis script writes them in every run, and ``make
equivalence`` takes them at a gated level (record "Trial runs of release
3.0", Equivalence).

The sign-off command's rtl check proved the same routed netlist against the
patched RTL (7 of 7, with 485 of 26,047 points of the twiddle multipliers on
20,000 random cycles, as in 2.0), and its equiv check against the netlist of
its synthesis (6 of 6). The miss stays in the pending list.
