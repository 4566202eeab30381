First ECO runs of release 1.1
=============================

The ECO of release 1.1 (CONJUGATE, ECO chapter) was built on the routed
database of the release run, release-1.0, with the patched RTL of commit
d9fe47f. Three faults of the first attempts decided the method, and the
layout that followed was judged by a whole sign-off run of the ECO level.
Figures are at the slow corner with the late derate unless a corner is named.

Registers compared by structure
-------------------------------

The first cone search compared the two synthesized netlists structurally,
with drive strengths and buffers ignored. It found 5,017 changed registers and
a cone of 25,660 cells, because synthesis of the patched RTL had mapped logic
far from the change differently (an ``u_out_fifo.entry`` enable built from
OR2 and AO32 cells in one netlist and from AND2 cells in the other). Registers
are now compared by their next-state values under 512 random patterns, which
gave 11 new and 15 changed registers. The missing one was
``u_cp_buffer.sample_data[16]``: bit 0 of −Q differs from bit 0 of Q only for
Q = −32,768, one pattern in 65,536. A register whose next state reads a new
register is now taken as changed too, which gives the 16 expected and a cone
of 122 cells.

Equivalence undecided against the patched synthesis
---------------------------------------------------

The sign-off command's equivalence check compared the ECO's routed netlist
with the patched RTL's own synthesis and left 108 registers undecided, all in
the general multiplier of stage 5 of the IFFT back region:

::

    ERROR equiv        5 of 6 items passed, 951 s
            error registers: 108 of 7802 registers' next states are undecided:
            u_ifft_back.stage[5].general.table_driven.u_rotate.u_multiply.product_b[10], ...

The ECO's multipliers come from the release's synthesis, and the two
syntheses build them differently. The comparison netlist is now the release's
synthesis with the same edits (``build/eco/synth/edited.v``), written by the
cone search, and the check passes. The rtl check and the equivalence checker
compare the routed netlist with the patched RTL itself.

New register names without escapes
----------------------------------

The parasitics check failed on 18 nets at every corner: the eight clock
leaves and the data nets of the eleven new registers.

::

    FAIL  parasitics   0 of 3 items passed, 375 s
            fail SS: 18 of 46829 loaded nets have no or partial parasitics (unrouted or open?):
            clknet_leaf_10_core_clock_branch_always_on_out, clknet_leaf_18__09488_, ...

The new registers had been created under names such as
``u_map_writer.entry_0[46]$_DFFE_PP_``, while the release's names escape the
brackets. The netlist, DEF and SPEF then disagree on those names, so their
pins lose their parasitics. The edit stage now escapes the brackets, and the
check passes.

Clock leaves
------------

In the first layout each new register took the clock leaf of a register of
its own unit, chosen by name, which stretched one leaf from 39 to 119 um of
wire. Each now takes the leaf of the nearest register with the same clock,
after placement, at 0.5 to 19.3 um. The eight leaves that gained a sink are
the only clock nets that the router changed (``make clock-routing``).

Results
-------

============================== ================ ====================
Item                           Release 1.0      ECO, this run
============================== ================ ====================
cells added, removed           none             137, 46
cells moved, resized           none             0, 0
nets rerouted                  none             240
flow WNS, hold (ps)            22.41, 12.68     22.13, 12.68
worst new path, setup (ps)     +729.4           +182.7
                               (sample_data)    (sample_data[21])
worst new path, hold (ps)      +26.4            +19.7
                                                (sample_data[18])
sign-off setup, hold (ps)      +29.6, +12.4     +29.5, +12.4
area (um2)                     21,244           21,255
============================== ================ ====================

The new paths are those into the eleven new registers and the sixteen
changed ones, from a timing session on the routed databases with their
extracted parasitics. The negation takes about 540 ps of the 730 ps that the
path into the output region had in release 1.0.

Unchecked in these runs: the clock report, the power ratio and the hand-off
views of the ECO level, which the release run of 1.1 makes.
