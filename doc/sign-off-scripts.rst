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
``scan-shift``            routed netlist, stitching log        a shift through every chain
``reset-known``           RTL and synthesized netlist          known control outputs after reset
``check-slvt``            routed DEF (placed DEF in CI)        SLVT share of the cells
``check-floorplan``       placed DEF and the flow's settings   utilization, outline, keep-outs, pin
                                                               sides, macro orientation, M7 bands,
                                                               routing layers and chains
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
gates to a root clock mux. The tracer fails when:

- a chain reaches a cell other than a scan flip-flop, buffer or inverter,
  or loops,
- a scan flip-flop is on no chain or on two,
- chain 7 holds a flip-flop that is not clocked from the dfe_clk mux, or
  chains 0 to 6 one that is not clocked from the core_clk mux,
- a chain's length differs from the count that the stitching step logged.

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
