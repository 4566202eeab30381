Own sign-off scripts
====================

Three checks of the layout are not made by the sign-off command and are run
by the project's own scripts: a scan shift through every chain of the
stitched netlist, a four-state reset simulation of the RTL and the
synthesized netlist, and the SLVT share of the placed cells. ``make
own-checks`` runs all three, and ``make own-checks-fails`` runs each on an
input that must fail it. Both are part of ``make ci``.

========================= ==================================== ===================================
Target                    Input                                Make variable
========================= ==================================== ===================================
``scan-shift``            stitched netlist, stitching log      ``SCAN_NETLIST``, ``SCAN_RECORD``
``reset-known``           RTL and synthesized netlist          ``RESET_NETLIST``
``check-slvt``            placed DEF                           ``SLVT_DEF``
========================= ==================================== ===================================

The netlist defaults are the placed netlist (``build/layout/placed.v``) and
the synthesized netlist (``build/synth/synth.v``). The routed netlist can be
given in ``SCAN_NETLIST`` once it exists. A check that can't run fails: a
missing input, a netlist or DEF line that can't be parsed, a chain that
can't be traced or a simulator error all stop the target.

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

Results on the current placement, 7,783 scan flip-flops in 2,260 shifts:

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

Each chain's length equals the stitching log. Chains 0 to 6 hold 1,097 or
1,098 core flip-flops on this placement, four more than the scan table of
the physical design chapter gives.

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

Results on the current placement:

======== ======= =======
Flavour  Cells   Share
======== ======= =======
RVT      28,142  72.7%
LVT      7,231   18.7%
SLVT     3,356   8.7%
total    38,729
======== ======= =======

The check leaves out 6,628 tap cells and 20 macros. The SLVT cells used most
are FAx1 (777), INVx1 (705), INVx2 (217), AO32x1 (166) and AO21x1 (115).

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
- The routed netlist has not been run yet. Only the placed netlist has.
- The reset run covers one order and phase: both resets together, one
  dfe_clk phase and idle inputs. Resets during traffic are covered by the
  output unit testbench. ``m_dfe_tdata`` has no reset and
  is not checked.
- The SLVT share is counted in cells, not in area or leakage.
