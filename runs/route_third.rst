Third routed layout
===================

The third pass changed the power grid and the ``scan_clk`` feed of the second
routed layout (record "Second routed layout"), so the flow ran again from the
power stage, with ``TWIDDLE_MULTIPLIERS`` = 4. Figures are at the slow corner
unless a corner is named.

VSS drop at the south register files
------------------------------------

The sign-off ir check of the second layout measured 3.14% on VSS at
``u_ifft_front.u_delay2_0``, against 3%. The fakeregfile_128x64 takes its
supply on M4 stripes, which reach the grid through the 0.12 um M5 macro straps
and the core M6 straps crossing the macro. That macro lies between a VDD strap
on M7 at 105 um and the next VSS strap at 115 um, so its VSS current runs up
to 10 um along M6 before it meets M7. The M6 straps were 0.288 um wide.

The flow's own grid analysis was run on the second layout's routed database
with the grid rebuilt in place, which keeps the currents fixed and compares
grids alone. Its currents come from the timer's default activity, so its
drops are lower than the sign-off figures, but it ranks the macro nodes the
same way.

=============================== ============ ============ ============
Figure                          0.288 um M6  0.416 um M6  0.544 um M6
=============================== ============ ============ ============
VSS, worst                      1.74%        1.50%        1.39%
VSS at ``u_delay2_0``           7.14 mV      4.54 mV      3.56 mV
=============================== ============ ============ ============

The M6 straps are now 0.544 um wide, the widest width in the M6 width table,
at the same 4.32 um pitch. The M7 straps and pins keep their 30 um pitch and
the reserved bands. On the new layout the same analysis gives 1.24% on VSS
and 1.38% on VDD (1.79% before). The wider straps take 25% of the M6 width
instead of 13%. Placement kept its figures (53% utilization, setup
+31.69 ps after detailed placement against +30.31 ps), and global routing
ended with 7 gcell edges over by one track and none short, against 20.

``scan_clk`` feed
-----------------

``scan_clk`` ran unbuffered from its south pin to both clock muxes, about
134 um of wire to the ``dfe_clk`` mux at the east edge and 260 um to the
``core_clk`` mux at the west edge. The port had no buffer, and the shift-mode
insertion was 415.6 ps against 350. A single BUFx3 at the pin had made it
worse (487 ps), because it drove both legs.

The clock-tree stage now puts a BUFx12f at the pin, which drives the east leg
and a second BUFx12f halfway along the west leg. Both are fixed after
legalization and kept from the repairs. The legalizer moved the pin buffer
12 um west, since no row reaches the pin between the macros.

=================================== ============== ===============
Figure, shift mode                  Second layout  Third layout
=================================== ============== ===============
insertion, always-on registers      415.6 ps       396.0 ps
insertion, ``dfe_clk`` registers    401.6 ps       367.6 ps
skew, all registers                 14.0 ps        29.8 ps
ports without a buffer              1 (scan_clk)   0
=================================== ============== ===============

The insertion is 20 ps lower but still over the limit. At the fast corner
the sign-off timer gives 10 ps to the pin buffer, 38 ps to the repeater with
the 130 um of wire before it, and 42 ps to the mux with the 130 um after it,
so the two wires of the west leg still dominate.

Hold at the scan inputs
-----------------------

With the new feed the sign-off slack check found one shift-mode hold miss at
the fast corner, where the flow had seen 5.00 ps of slack:

::

    fail hold/shift/FF: -0.00133 ns (at least 0), scan_in[4] to
    u_ifft_front.u_delay_line4.read_word[4]$_DFFE_PP_/SI

The port budgets count from the mean ``scan_clk`` arrival, which the
sign-off timer put at 230.2 ps and the flow at 228.4 ps. The ECO round now
times the hold of ``scan_in`` and ``scan_en`` against a budget 8 ps tighter.
That started a round (hold -7.56 ps before it), which added 856 hold buffers
and raised every hold slack to 12.9 ps or more, and the router finished it with
0 violations.

Before and after
----------------

=================================== ============== ===============
Figure                              Second layout  Third layout
=================================== ============== ===============
router violations                   0              0
setup after global-route repair     +17.90 ps      +18.09 ps
setup on extracted wires            +25.04 ps      +26.21 ps
hold on extracted wires, both modes +10.00 ps      +12.91 ps
port buffers                        136            137 (scan_clk)
cells, fill and taps left out       42,744         43,574
design area                         21,272 um2     21,340 um2
=================================== ============== ===============

Sign-off
--------

A first whole ``make signoff`` on the layout before the scan input fix found
the hold miss above and was stopped once the slack check had reported, since
the layout had to change. The whole run with ``--record`` then ran once on
the final layout, in 1,631 s (excerpt in ``runs/route_third_signoff.txt``).
Every check passed on the design. The three failures it lists are pending
rows under which nothing fails any more (the port buffer, the VSS drop and
the record), and those rows are now removed. The resets gate-level run passed
on the synthesized and the final netlist, with the bench fix.

=================================== ============== ===============
Check                               Second layout  Third layout
=================================== ============== ===============
IR drop, VSS                        3.14%          1.69%
IR drop, VDD                        pass           1.94%
ports without a buffer              1 (scan_clk)   0
gate-level run, resets              fails, seed2   pass
slack, both modes, three corners    pass           pass
record row in ``runs/signoff.csv``  none           written
=================================== ============== ===============

The project's own checks ran separately on the same layout, beside the
sign-off run: the scan shift check passed on all eight chains of the routed
netlist, every control output was known after reset, the SLVT share was 7.9%
of 43,574 cells, the floorplan check passed, and each failing case failed as
it must. The clock report failed on one finding:

::

    shift/slow/scan_clk: insertion 396.0 ps over 350.0 ps

Left open
---------

The shift-mode insertion of ``scan_clk`` stays 46 ps over its limit. Its
feed needs less wire delay on the west leg, for example more repeaters or the
trunk's upper layers. The idle-to-full power ratio was not measured again on
this layout, and the hand-off views were not rewritten from it.

Clock report excerpt
--------------------

The region_enable group from the clock report of the third layout (own
checks run beside the recorded sign-off run):

::

    region_enable: setup and hold slack at the gates' enable pins (ps)
    slow     u_map_gate         setup    714.1 hold    181.3
    slow     u_ifft_front_gate  setup    764.1 hold    133.7
    slow     u_ifft_back_gate   setup    750.8 hold    149.1
    slow     u_output_gate      setup    723.0 hold    181.0
    fast     u_map_gate         setup    779.0 hold    136.4
    fast     u_ifft_front_gate  setup    818.5 hold     98.8
    fast     u_ifft_back_gate   setup    803.9 hold    117.2
    fast     u_output_gate      setup    784.6 hold    133.4
