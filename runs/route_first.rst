First routed layout
===================

The placed layout at ``TWIDDLE_MULTIPLIERS`` = 4 was taken through the
clock-tree stage, global and detailed routing and fill to GDS. Figures are at
the slow corner in func mode, with propagated clocks and the port budgets
re-read after the tree.

Clock tree
----------

The trunk, branches and local trees were built as planned. Before balancing,
the regions' mean register latencies at the slow corner spread from 256.5 ps
(always-on) to 313.6 ps (``u_output_gate``), and ``dfe_clk``'s tree ended at
96.8 ps. The first balance put its delay cells after the branch driver, where
a BUFx2 had to drive the whole branch wire, and one cell moved the map region
by 38 ps. Moved ahead of the branch drivers, one cell moves a region by about
16 ps, and the six regions ended within 310.9 to 318.9 ps.

::

    region u_map_gate: mean latency 295.9 ps, 312.3 ps after 1 delay cells
    region always_on: mean latency 256.5 ps, 318.9 ps after 4 delay cells
    region dfe: mean latency 96.8 ps, 313.2 ps after 14 delay cells

Hold repair after the tree added 2,560 buffers, most of them on the scan
inputs of neighbouring flip-flops, and left setup at +39.68 ps and hold at
+10.01 ps on placement parasitics.

Routing
-------

Global routing converged with no gcell over its full capacity (4 edges over
the reduced capacity, all with free tracks). After repair on the global
routes, setup was +33.86 ps and hold +10.02 ps on their parasitics.

Detailed routing stopped after six rounds with 1,382 violations, because
their count no longer fell. They lie in three pin channels of the south
delay-line row, at the pin edges of ``u_ifft_front.u_delay1_0``,
``u_delay1_1`` and ``u_delay3``:

::

    Viol/Layer          M2     M3     M4     V4     M5     V5     M6
    Metal Spacing        1      0    647      0      1      0      0
    EOL                  1      0    240      0      6      0      0
    eolKeepOut           2      0    194      0     48      0      2
    Corner Spacing       0      0     97      0      0      0      0
    Short                0      0     89      0     18      0      1

The fakeregfile pins are 24 nm stubs on M4 between the macro's own M4 supply
stripes, and the wires into them break spacing to the ends of those stripes.
Extraction then refused the layout for 103 shorted nets, so neither the
routing stage nor the ECO stage timed extracted wires, and the ECO stage
passed the routed database on unchanged.

A trial with 12 um delay-line channels (``DELAY_CHANNEL``, otherwise the same
flow) left 872 violations, now in the channels at x = 50 and 100 um, and its
setup on global routes fell to +12.23 ps. Wider channels alone do not cure
the pin access, so the setting stays at 8 um.

================================ ============== ==============
Figure                           8 um channels  12 um channels
================================ ============== ==============
setup after global-route repair  +33.86 ps      +12.23 ps
hold after global-route repair   +10.02 ps      +10.00 ps
router violations                1,382          872
shorted nets at extraction       103            not counted
================================ ============== ==============

The layout is not clean. The sign-off run on it is recorded in
``runs/route_first_signoff.txt``, and its misses in ``signoff/pending``.
