First full placement and the twiddle multiplier count
=====================================================

The integrated RTL was taken through synthesis, floorplan, power grid, scan
swap and stitching, timing-driven global placement with repair, and detailed
placement, once for each ``TWIDDLE_MULTIPLIERS`` setting. Timing is at the
slow corner in func mode with ideal clocks, placement parasitics, the 5% and
10% derates and the clock uncertainty. No clock tree was built.

======================= ========== ========== ==========
Figure                  2          3          4
======================= ========== ========== ==========
synthesized cells       34,721     34,852     36,085
flip-flops              7,759      7,704      7,771
placed cells (no taps)  36,386     37,081     38,331
cell and macro area     20,654     20,680     20,866
core_clk WNS            +70.97 ps  +43.25 ps  +36.43 ps
TNS                     0          0          0
======================= ========== ========== ==========

Every setting stays far below the planned 50,000 placed cells. Setting 4 comes
nearest, at 38,331 (23% short), and setting 2 has the most slack. The count
follows the RTL and is neither padded nor cut. The synthesized cell area
(5,573 um2 with scan flip-flops) is about half of the 10,000 um2 in the plan,
so the derived outline is 233.60 x 166.86 um against the planned 260 x 186 um.

Before setup repair the global placement missed by 205 ps at setting 2, at
``u_ifft_back.stage[5].u_butterfly.out_data[14]``, and repair closed it with
buffers and sizing. After detailed placement the worst core_clk paths run from
the ``sine`` register of each general twiddle multiplier into its partial
product register:

- ``u_ifft_front.groups_of_four.u_rotate4.sine[1]`` to
  ``u_ifft_front.groups_of_four.u_rotate4.u_multiply.product_c[27]``,
  24 cells (operand selection in OA33 and AO332 gates, eight full adders of a
  carry chain, then the final sum), +70.97 ps;
- ``u_ifft_back.stage[8].general.table_driven.u_rotate.sine[1]`` to
  ``u_ifft_back.stage[8].general.table_driven.u_rotate.u_multiply.product_c[23]``,
  the same structure.

Both are over the 20 levels that the RTL rules allow, and they will lose slack
once the clock tree and routed parasitics come in.

The region_enable group has 728 ps of setup slack or more on all four gates.
Nothing was routed, and hold was not timed.

A later run at setting 2 gave the reset pins an input delay of up to 100 ps,
which the sign-off configuration needs to be above 0. The worst core_clk slack
became +69.01 ps, and the early sign-off run on that placement passed its sdc,
constrained, exceptions and placement checks.

The setting was then changed to 4, the nearest to the planned size, and the
RTL gained the cyclic-prefix slot claims and the map writer's constant
part-selects. The CI flow on that RTL (commit 7503a9d) placed 38,729 cells besides
6,628 taps, at 53.2% utilization, with a worst core_clk slack of +52.47 ps
and TNS 0 at the slow corner, global-placement overflow 0.0999, and 727 ps of
setup slack on the region_enable group. SLVT cells were 8.7% of the placed
cells.
