Release 1.1
===========

The release run of 1.1, release-1.1, was ``make signoff
ECO_SIGNOFF_ARGS=--record`` from a clean checkout of commit 8eb5cfa into an
empty build folder, with the flow's default of 4 threads. It rebuilt release
1.0 from synthesis to GDS and signed it off against its recorded figures, then
built the ECO level of release 1.1 on that routed database and signed it off,
recording its own row. The own scripts and the hand-off views ran on each
routed database. The run took 142 minutes in all. The ECO's final DEF is byte
for byte the one of the first ECO runs (record "First ECO runs of release
1.1").

Sign-off
--------

Release 1.0 gave SIGNOFF PASS with 29 checks passed, the record check among
them (21 of 21 figures within 2% of its row). The ECO level
``salamis_dlm-conjugate`` gave SIGNOFF PASS with 29 checks passed, and the
record check wrote its 19 figures to ``runs/signoff.csv``. Excerpt:
``runs/release_1_1_signoff.txt``.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS salamis_dlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 359 s
            note: placement: frozen.except allows 46 changes
            note: clock_tree: frozen.except allows 11 changes
    goals cells_added: 137 (at most 199)
    SIGNOFF PASS salamis_dlm-conjugate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO figures
-----------

======================================= ================ ================
Figure                                  Release 1.0      Release 1.1
======================================= ================ ================
cells added, removed                    none             137, 46
cells moved, resized                    none             0, 0
nets rerouted                           none             240
placed cells                            42,515           42,606
setup, hold (sign-off, ps)              +29.6, +12.4     +29.5, +12.4
worst new path, setup (ps)              +729.4           +182.7
worst new path, hold (ps)               +26.4            +19.7
``core_clk``, ``scan_clk`` (shift)      307.4, 339.8     307.4, 339.8
insertion at SS (ps)
skew, every corner (ps)                 at most 37.7     at most 37.7
``region_enable`` setup (SS), hold (FF) +641.0, +122.3   +641.1, +122.3
idle to full standard-cell power        4.49%            4.50% (1.031 of
                                                         22.925 mW)
IR drop VDD, VSS                        1.94%, 1.69%     1.94%, 1.69%
SLVT share                              7.2%             7.2%
utilization, routed                     53.8%            53.8%
======================================= ================ ================

The worst new paths are those of the first ECO runs, whose database this run
rebuilt unchanged. The clock routing comparison found 8 of 370 clock nets
rerouted, each a leaf with a new sink, and 137 cells added.

Own scripts
-----------

=============================== ==========================================================
Script                          Result on the ECO database
=============================== ==========================================================
clock report                    PASS, every region, mode and corner as above
power ratio                     PASS: 4.50%
scan shift                      PASS: 8 chains, 7,783 flip-flops, 2,260 shifts, lengths and
                                polarity of release 1.0
reset check                     PASS: every control output known from cycle 1, patched RTL
                                and routed netlist (``scan_out`` not judged there)
SLVT share                      PASS: 7.2% of 42,606 cells
floorplan check                 PASS: 53.8% on the routed layout
LEF check                       PASS: 994 M7 shapes, none in the eight bands
clock routing                   8 leaf nets rerouted, no other clock net moved
equivalence with the patched    EQUIVALENT (exit 0), registers free, 20 macros compared
RTL                             at their pins
=============================== ==========================================================

Every own script also passed on the release 1.0 database, with the figures of
record "Release 1.0", and every failing case failed as it must.

``make handoff`` wrote the views of release 1.1 into ``build/eco/handoff/``.
The reference registers of its standalone SDCs are
``u_ifft_front.u_stage1.out_first$_DFF_P_`` for ``core_clk`` (release 1.0:
``u_ifft_front.u_stage1.active$_DFF_P_``), ``u_dfe_tx.tdata[51]$_DFF_P_`` for
``dfe_clk`` and ``u_config.lead_q[1]$_DFFE_PP_`` for ``scan_clk``. The
reference is the register nearest the mean clock arrival, and the eleven new
sinks moved that mean.

Unchecked: faults of the new flip-flops and of the logic that only they
control, which scan does not reach (ECO chapter), and the top level's own
timing with the new views.
