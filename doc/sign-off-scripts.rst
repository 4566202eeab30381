Own sign-off scripts
====================

The project's own scripts measure what the sign-off command does not. ``make
signoff`` runs every one of them on the routed database of its run, after
the sign-off command, and each has an input in ``tests/cases/`` that must
fail it. ``make ci`` runs the placement-stage ones and every failing case.

========================= ==================================== =========================================
Target                    Input                                Judges
========================= ==================================== =========================================
``clock-report``          routed DEF                           insertion and skew of every clock by
                                                               region, corner and mode, and the
                                                               ``region_enable`` group
``power-ratio``           two power runs of the sign-off       standard-cell power with every region
                          command                              stopped against the full load
``scan-shift``            routed netlist, logged chain lengths a shift through every chain
``reset-known``           RTL and synthesized netlist          known control outputs after reset
``check-slvt``            routed DEF (placed DEF in CI)        SLVT share of the cells
``check-floorplan``       placed DEF and the flow's settings   utilization, outline, keep-outs, pin
                                                               sides, macro orientation, M7 bands,
                                                               routing layers and chains
                          at release 1.2 also the sites file   the spare clusters
                          and the routed DEF of 1.1
``check-lef``             hand-off abstract                    the M7 bands open, M7 supply pins
``tools-present``         the path                             every tool that a step calls
========================= ==================================== =========================================

The netlist defaults are the placed netlist (``build/layout/placed.v``) and
the synthesized netlist (``build/synth/synth.v``), and ``make signoff``
gives the routed ones in ``SCAN_NETLIST`` and ``SLVT_DEF``. A check that
can't run fails: a missing input, a netlist or DEF line that can't be
parsed, a chain that can't be traced, a timing session that stops or a
simulator error all stop the target.

Results below are from the release run (run release-1.0), unless another
run is named.

Clock report
------------

``scripts/clock_report.py`` times the routed DEF in six OpenROAD sessions,
func and shift at SS, TT and FF, one corner each. The first session extracts
the parasitics with the kit's rules and via resistances and writes a SPEF,
and every session times from that file, because the timer does not use wires
extracted in the same session until they are read back. Every register and
macro clock pin is a sink. Its region is found by walking the clock net up
through buffers to a regional gate, the always-on branch or the ``dfe_clk``
mux. In shift mode the sessions read a run-time copy of the sequential
libraries in which the clock gates' CLK to GCLK arcs carry no enable
condition, since the kit's condition stops every edge at a gate whose test
enable is held at 1.

For each clock the insertion is the latest late arrival over its sinks, with
the 5% derate, and the skew is that minus the earliest late arrival. Both
are judged against the specification's 350 ps and 80 ps at every corner and
mode, and every region must be found. The ``region_enable`` group is judged
at the enable pins of the four gates, setup and hold at SS and FF. The
results are in the physical chapter (Clock plan): 339.8 ps of insertion at
most, in shift mode at SS, 37.7 ps of skew at most, and at least 641.0 ps
of setup and 122.3 ps of hold slack in the group. The failing case,
``clock/late_region.tsv``, is a measured table with the IFFT back region
150 ps late (written by ``make_late_region.py`` beside it).

Power ratio
-----------

``make power-ratio`` runs the sign-off command's power check twice on the
routed layout: on the workload run's downlink burst (full load) and on the
uplink run's window with every region stopped (idle). Standard-cell power
is each run's total less the macros' power. The idle figure must be at most
15% of the full one.

=============== ========================= ===============
Window          Standard cells            All, macros in
=============== ========================= ===============
full load       22.903 mW                 182.769 mW
idle            1.028 mW                  82.606 mW
ratio           4.49%
=============== ========================= ===============

The macro powers are estimates, because the macro views are typical only.
The failing case is a pair of reports whose idle cell power is over 15%.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF and the flow's settings.
Utilization is the area of the standard cells, taps included and fill left
out, plus the macros, over the core area. The placed figure must be within
2 points of the planned 52%, since the core is sized for exactly 52% before
taps and placement's buffers. The check prints the figure of every other
stage that has a layout, which is 51.0% at the floorplan, 52.9% placed and
53.8% routed in the release run (physical chapter, Outline). It also checks
the outline's aspect ratio, the macros' orientation, that no cell lies in a
macro keep-out, the pins' edges, the eight M7 bands, the signal layers and
the scan chains' ends and domains. The failing case
``floorplan/bad_placed.def`` breaks each of these.

Release 1.2 (level ``salamis_dlm-spares``) adds spare-cell clusters to the
routed database of 1.1. At that level ``make check-floorplan`` gives the
check the planned sites (``--spare-sites build/spares/layout/spare_sites.txt``)
and the routed DEF of 1.1 (``--start-def``), and the spare rules below apply
as well. Without ``--spare-sites`` only the chain rule of the table applies.
The sites file is written before the layout stage by ``make spare-sites``
(``scripts/spare_sites.py``), a flow step that judges nothing. It lists one
line per cluster (name, x and y in um, and ``open`` or ``channel``). Every
register must be within 32 um of a site, because the legalizer spreads a
cluster's cells around its site and the rule is 35 um. Sites in the open
areas are chosen first, and a channel gets a site only for registers that
no open site reaches.

Spare cells are found by name. A cell whose name begins with ``spare_`` must
be named ``spare_cNN_<role>``, and the cells with the same ``spare_cNN`` form
a cluster. The kit is 15 RVT cells of 1.68 um2 in all: two SDFHx1
(``flop0``, ``flop1``), two NAND2xp33, two NOR2xp33, two INVxp33, and one
each of XOR2xp5, AOI22xp33, OAI22xp33, AO22x1, BUFx4, TIEHIx1 and TIELOx1.

============== ===============================================================
Rule           Fails when
============== ===============================================================
kit            a cluster holds other masters or counts than the kit, a cell
               has the wrong master for its role, or a ``spare_`` cell
               belongs to no cluster
sites          a cluster of the sites file is missing from the layout, or a
               cluster of the layout is not in the file
ties           ``spare_cNN_high`` or ``spare_cNN_low`` is driven by anything
               but the cluster's own TIEHIx1 or TIELOx1, a NAND input is not
               on the high net, or any other input is not on the low net
               (the flip-flops' CLK, D, SE and SI included)
open outputs   the output net of a spare other than a tie cell has any other
               pin or a port on it
placed         a spare cell has no placement
distance       a register (an SDFH or DFFH cell that is not a spare) lies more
               than 35 um from the centre of every cluster
channels       a cluster's centre lies in a macro channel although every
               register within 35 um of it has another cluster within 35 um
chains         a spare flip-flop is on a scan chain
area           the cells and taps grew by more than 60 um2 over the start
               layout, fill left out
============== ===============================================================

Distances are Manhattan distances between cell centres, and a cluster's
centre is the mean of its cells' centres. A channel is the gap of less than
20 um between two macros side by side, over the height that both share,
which takes in the map buffer and delay-line channels (10 and 8 um) and
none of the open areas (30 um or more). Spare flip-flops are left out of the
count of scan flip-flops on no chain.

Besides the failures, the check prints the clusters placed, listed and in
channels, the worst register distance, the area growth split into spares
and other cells with its margin to 60 um2, and the margin to 54%, the top
of the utilization window, in um2 and points with the spares included. That
margin is judged by the utilization rule. On the development layout of
release 1.2, not the release run, the check printed these lines, with no
failure:

.. code-block:: text

   spare clusters: 24 placed, 24 in the sites file, 1 in channels
   spare distance: 7794 registers, worst 31.9 um (u_ifft_back.stage\[6\].register_delay.u_delay.line\[816\]$_DFF_P_), limit 35 um
   area growth: spares 40.2 um2, other 1.0 um2, total 41.3 um2, margin 18.7 um2 to 60 um2
   utilization margin: 25.9 um2, 0.07 points to 54%, spares included

The hand-off of release 1.2 gets the spare list
``build/spares/handoff/salamis_dlm_spares.txt``, written by the same script
with ``--spare-list`` on the routed DEF. It has a header line and one line
per spare cell, by cluster and in the order of the kit:

=============== ==============================================================
Column          Content
=============== ==============================================================
``instance``    cell name
``master``      cell master
``x_um``        x of the placement origin (lower left), um
``y_um``        y of the placement origin, um
``orientation`` placement orientation
``cluster``     ``spare_cNN``
``tie_nets``    for a tie cell the net it drives, for any other cell the tie
                nets on its inputs, separated by commas
=============== ==============================================================

The list is written even when a rule fails, because ``check-floorplan``
judges the same cells.

LEF check
---------

``scripts/check_lef.py`` reads the hand-off abstract. No M7 obstruction or
pin shape of the block may lie inside a reserved band, and the VDD and VSS
pins must have M7 shapes. In the release run it found 0 shapes in the eight
bands. The failing cases are an abstract with an obstruction across band 2
and one whose VSS pin has no M7 shape.

Tools
-----

``make tools-present`` looks for the synthesis, layout, simulation and
equivalence tools (the list is in ``tools/``), the sign-off command,
Verilator, OpenROAD, OpenSTA, KLayout, SBY with Yices and Python, and names
the step that needs each one that is missing. CI runs it first and stops
when it fails, and its failing case runs it without ``/usr/local/bin`` on
the path.

Gate-level simulation
---------------------

Netlists are simulated in four states from an unknown start, with the
kit's RVT cell models, the project's macro models in ``tb/macros/`` and no
specify blocks, so every cell has zero delay. The kit has simulation models
of its RVT cells only. For each netlist, ``scripts/cell_wrappers.py``
writes a wrapper module for every LVT and SLVT cell that it uses, which
instantiates the RVT cell of the same name and function, into the build
folder. A cell without an RVT model stops the check.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_out[k]`` back to ``scan_in[k]``. It passes through buffers and
inverters and counts the scan flip-flops and the inversions on the way.
The ASAP7 scan flip-flop has only an inverted output, so every flip-flop
inverts, and a chain inverts when the sum of flip-flops and inverters is
odd. Each flip-flop's clock is followed back through buffers and clock
gates to a root clock mux. The spare flip-flops of release 1.2 (scan
flip-flops named ``spare_cNN_...``) are set aside by design and are not
counted as off the chains, and the tracer prints how many it set aside. The
tracer fails when:

- a chain reaches a cell other than a scan flip-flop, buffer or inverter,
  or loops,
- a scan flip-flop that is not a spare is on no chain, or a flip-flop is
  on two chains,
- chain 7 holds a flip-flop that is not clocked from the dfe_clk mux, or
  chains 0 to 6 one that is not clocked from the core_clk mux,
- a chain's length differs from the count in the layout log,
- a spare flip-flop is on a chain, has a CLK, D, SE or SI pin that is open
  or not driven by a tie cell of its own cluster, or has its QN on a net
  with a load or on a port.

The logged lengths of releases 1.0 and 1.1 are those of the stitching step
of 1.0 (``build/layout/scan_stitch.log``), since 1.1 keeps its chains. At
the ``salamis_dlm-spares`` level they are the ``chain N: M flip-flops``
lines of the layout stage's log (``build/spares/layout/spares_place.log``),
which are written after the eleven registers swapped to scan flip-flops
are stitched in.

The testbench (``tb/scan/scan_shift_tb.sv``) takes each chain's length L and
polarity from the tracer and holds the block in shift mode: ``test_mode``
and ``scan_en`` at 1, both reset pins at 1, ``core_clk`` and ``dfe_clk`` at
0, functional inputs at 0 and a 10 ns ``scan_clk``. In test mode the reset
synchronizers pass the pin straight through, so a high pin keeps every
synchronous reset inactive, which is what the shift-mode constraints
assume. Each chain gets its own pseudo-random pattern (xorshift) of L + 64
bits. The inputs change and the outputs are sampled at the falling edge of
``scan_clk``, so the output sampled before rising edge j must equal pattern
bit j − L, inverted on an inverting chain. Every pattern bit is compared,
2L + 64 cycles in all for the longest chain. A chain one flip-flop shorter
or longer than traced gets about half its bits wrong, and so does a
flip-flop that does not shift.

Results on the routed netlist, 7,783 scan flip-flops in 2,260 shifts:

===== ======== ========= ========== ==========
Chain Length   Inverts   Clock      Result
===== ======== ========= ========== ==========
0     1,098    no        core_clk   pass
1     1,098    no        core_clk   pass
2     1,098    no        core_clk   pass
3     1,098    no        core_clk   pass
4     1,098    no        core_clk   pass
5     1,098    no        core_clk   pass
6     1,097    yes       core_clk   pass
7     98       no        dfe_clk    pass
===== ======== ========= ========== ==========

Each chain's length equals the stitching log.

Register paths
--------------

At the ``salamis_dlm-spares`` level ``make register-paths`` reports the
timing of the eleven registers swapped to scan flip-flops, which it reads
from the ``swap`` lines of the layout stage's log, and stops if that log
names none. ``flow/register_paths.tcl`` times the routed database and SPEF
of 1.1 and of 1.2 and gives, for each register, the worst setup and hold
slack of the paths into it and out of it, in func and shift mode at SS and
FF. The two results are put side by side, before and after for each
figure, in ``build/spares/layout/register_paths.txt``, and a scene without
a path shows ``-``. ``make signoff`` runs the report at that level. It
judges nothing and has no failing case, since the timing sign-off of the
level judges the slack.

Reset
-----

The testbench (``tb/reset/reset_known_tb.sv``) runs the RTL with the
layout's ``TWIDDLE_MULTIPLIERS`` and the synthesized netlist in functional
mode, with every input idle and both clocks at their nominal periods
(``dfe_clk`` starts 0.37 ns after ``core_clk``). Both reset pins fall
together at time 0 from the unknown start. Each is held for its minimum
length from the interface chapter (Resets) and rises 0.1 ns after the
last edge of that length.

========== ======================== ================= ================
Reset      Length                   Rises at          Cycle 1 sampled
========== ======================== ================= ================
core_rst_n 16 core_clk rising edges 15.600 ns         17.000 ns
dfe_rst_n  8 dfe_clk rising edges   21.395 ns         25.480 ns
========== ======================== ================= ================

Cycle 1 of a domain is the clock cycle that starts at the first rising edge
after its reset pin rises. From cycle 1 on, the outputs are sampled at the
falling edge of every cycle, for 256 core_clk and 96 dfe_clk cycles, and
every bit must be 0 or 1:

==================================================== ==========
Outputs                                              Domain
==================================================== ==========
``s_axis_tready``, ``status_event``, ``scan_out``    core_clk
``m_dfe_tvalid``, ``m_dfe_tlast``, ``m_dfe_tuser``   dfe_clk
==================================================== ==========

Both the RTL and the synthesized netlist pass, with no unknown bit in any
sampled cycle. ``s_axis_tready`` is first high in core cycle 3, at the third
core_clk edge after the release, as the interface chapter states.

SLVT share
----------

``scripts/check_slvt.py`` reads the COMPONENTS section of a DEF and counts
the placed standard cells by threshold voltage, from the suffix of each
master (``_R``, ``_L`` and ``_SL``). Tap cells, fill and decap cells and the
macros are left out. The SLVT share must be at most 25% of the counted
cells, the budget of the specification. A component count that differs from
the section header, an unplaced cell or a master that is neither a standard
cell nor one of the four macros stops the check with exit code 2, and a
share over the limit fails it with exit code 1.

Results on the routed layout:

======== ======= =======
Flavour  Cells   Share
======== ======= =======
RVT      32,130  75.6%
LVT      7,324   17.2%
SLVT     3,061   7.2%
total    42,515
======== ======= =======

The check leaves out 6,628 tap cells, the fill and 20 macros. The SLVT cells
used most are INVx1 (531), FAx1 (515), AO32x1 (169), BUFx6f (166) and INVx2
(155).

Failing inputs
--------------

================================================ ==============================================
Input in ``tests/cases/``                        Expected failure
================================================ ==============================================
``scan_shift/core_flop_in_dfe_chain.v``          the tracer finds a core_clk flip-flop on chain 7
``scan_shift/broken_scan_enable.v``              chain 2 fails the shift, since one flip-flop
                                                 has its scan enable tied low
``reset_known/dlm_dfe_tx.v``                     a transmitter whose ``m_dfe_tuser`` register
                                                 has no reset leaves the tag unknown in every
                                                 dfe_clk cycle after reset
``slvt/too_many_slvt.def``                       3 of 6 counted cells are SLVT (50%)
================================================ ==============================================

The two small netlists have the ports of ``salamis_dlm``, both clock muxes,
a clock gate and eight chains of three flip-flops.

The spare rules have a target of their own for each case in
``tests/cases/spares/``, written by ``make_cases.py`` there. Each layout is
``good.def``, a small routed layout with three correct clusters (one of
them in a channel), with one rule broken, and is checked against
``sites.txt``. Each target expects exit code 1 and the line below, which
may come with others. ``make check-floorplan-fails`` runs the first three
and ``make own-checks-fails`` runs ``spares-trace-fails``.

========================== ========================== ===================================================
Target                     Input                      Expected line
========================== ========================== ===================================================
``spares-removed-fails``   ``removed_cluster.def``    ``FAIL cluster spare_c02 is missing``
``spares-connected-fails`` ``connected_output.def``   ``FAIL spare_c00_nand0 output Y drives chain0_stage1 D``
``spares-stitched-fails``  ``stitched_spare.def``     ``FAIL spare_c01_flop0 is on chain 3``
``spares-trace-fails``     ``stitched_spare.v``       ``scan chains: spare_c00_flop0 is on chain 3``
========================== ========================== ===================================================

``good.def`` (with ``start.def``, the same layout before the spares, as the
start) and ``good.v`` pass.

Not covered
-----------

- The shift runs at zero delay, so it proves the connection of the chains
  and not their hold timing, which the shift-mode timing sign-off covers.
  Nothing is captured: ``scan_en`` stays at 1, and no test pattern or fault
  coverage is derived.
- The reset synchronizer flip-flops are not on any chain and are not shifted.
- The reset run covers one order and phase: both resets together, one
  dfe_clk phase and idle inputs. Resets during traffic are covered by the
  output unit testbench. ``m_dfe_tdata`` has no reset and
  is not checked.
- The SLVT share is counted in cells, not in area or leakage.
- Spare cells are known by name alone. A spare renamed without the
  ``spare_`` prefix is taken as logic and no spare rule judges it, although
  its cluster then fails the kit rule.
- A spare that a later metal-only fix puts to use fails the tie and
  open-output rules, since the rules have no list of used spares.
- The distance rule measures to a cluster's centre, not to its nearest
  cell, and counts only SDFH and DFFH cells as registers.
- Clusters are matched to the sites file by name. Their coordinates and the
  file's ``open`` and ``channel`` column are not compared with the layout,
  and the check finds the channels itself. Only gaps between macros side by
  side count as channels, not gaps between macros one above the other.
- The loads of a tie net are not checked, so a logic cell on a cluster's
  tie net is not flagged.
- The tracer accepts either tie cell of the cluster on a spare flip-flop's
  inputs, where the floorplan check requires the low net.
