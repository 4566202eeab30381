Fourth routed layout
====================

The fourth pass changed the ``scan_clk`` feed, the trunk and the macro clock
buffers of the third routed layout (record "Third routed layout"), and moved
the ``scan_clk`` pin, so the flow ran again from the floorplan. The RTL is the
frozen one, with ``TWIDDLE_MULTIPLIERS`` = 4. The run used 8 threads. Figures
are at the slow corner with the late derate unless a corner is named.

The clock report timed the slow corner without wires
----------------------------------------------------

The clock report gave 245.9 ps as the largest ``core_clk`` insertion of the
third layout, but the sign-off timer put one register of the IFFT back region
at 302.9 ps on the same database:

::

    sign-off, func SS:  302.85 ^ u_ifft_back.stage[9].general.constant_driven.u_rotate.cosine[1]$_DFF_P_/CLK
    clock report, SS:   u_ifft_back.stage[9]...cosine[1]$_DFF_P_/CLK   182.862  218.206

The report extracts the routed layout in its first session (func mode at the
slow corner) and writes the SPEF that the other five sessions read. The timer
does not use wires extracted in the same session until they are read back
from a SPEF, so every slow-corner figure was timed without wires, while the
typical and fast figures were right. That is also why the typical insertion
(254.1 ps) came out above the slow one. Every session now reads the written
SPEF, and the cut layers get the kit's via resistances before extraction, as
in the sign-off command's own extraction. The via resistances moved no figure
by more than 0.1 ps. With the wires read, the report agrees with the sign-off
timer to 0.01 ps on that register.

The report also timed only the always-on and ``dfe_clk`` regions in shift
mode, since the kit conditions the clock gates' CLK to GCLK arcs on ENA or SE,
and the timer passes no edge through a gate whose test enable is held at 1.
The report now reads a run-time copy of the sequential libraries without that
condition, so the four gated regions are timed in shift mode too.

Measured again, the third layout had these figures:

=================================== ================= =================
Figure, slow corner                 As reported       Measured again
=================================== ================= =================
``core_clk`` insertion              245.9 ps          329.7 ps
``core_clk`` skew                   55.1 ps           38.4 ps
``dfe_clk`` insertion               280.0 ps          314.3 ps
``scan_clk`` insertion, shift       396.0 ps          428.2 ps
``scan_clk`` skew, shift            29.8 ps           62.0 ps
regions timed in shift mode         2 of 6            6 of 6
=================================== ================= =================

The README, the physical chapter and the third layout's record had carried
the figures as reported. The latest sinks of every region are the macro
clock pins, 15 to 20 ps after the registers, and the shift-mode insertion
exceeded the func one by 98.5 ps, which was the ``scan_clk`` feed.

Feed, trunk and macro buffers
-----------------------------

The derivation is in the physical chapter, section "Clock plan". In short:

* ``scan_clk`` sits on the south edge just east of the permutation table's
  keep-out. The leg to the ``core_clk`` mux is 95 um, driven by the pin
  buffer alone. The leg to the ``dfe_clk`` mux is 304 um, with three BUFx16f
  repeaters, the first at the pin, about 101 um apart.
* The ``dfe_clk`` tree is matched to the core regions as ``scan_clk`` sees
  them. The clock-tree stage measured 104.9 ps between the arrivals at the
  two muxes and gave the ``dfe_clk`` tree 7 delay cells instead of 14.
* One BUFx16f beside the root mux drives the whole 133 um trunk to the
  centre driver, in place of two BUFx12f at a third and two thirds of it.
* BUFx12f in place of BUFx8 drive the 29 macro clock pins.
* The feed nets take the trunk's double-spacing rule, on M6 and M7.

=================================== ================= =================
Figure, slow corner                 Third layout      Fourth layout
=================================== ================= =================
``core_clk`` insertion              329.7 ps          307.4 ps
``core_clk`` skew                   38.4 ps           37.3 ps
``dfe_clk`` insertion               314.3 ps          199.6 ps
``scan_clk`` insertion, shift       428.2 ps          339.8 ps
``scan_clk`` skew, shift            62.0 ps           37.3 ps
shift over func insertion           98.5 ps           32.4 ps
``region_enable`` setup, least      626.3 ps          641.0 ps
``region_enable`` hold (FF), least  98.8 ps           122.3 ps
placed cells (no taps or fill)      43,574            42,515
=================================== ================= =================

The clock report passes at every corner and mode. The largest insertion is
339.8 ps at the ``u_cp_buffer`` banks in shift mode, 10.2 ps inside the
limit.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on this layout passed all
three groups: setup +29.6 ps and hold +12.4 ps over both modes and all
corners, and every electrical and clock item. The flow's own figures after
the ECO round were +22.4 ps setup and +12.7 ps hold. Global routing ended
with 8 gcell edges over by one track and none short, and detailed routing
with no violation.

The whole sign-off run and the other own scripts were not run on this layout.
They run in the release run from a clean checkout.
