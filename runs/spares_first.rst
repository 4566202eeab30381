First runs of release 1.2
=========================

The spare and scan stage of release 1.2 (ECO chapter) was built on the routed
database of the release run of 1.1, release-1.1, in a development build
folder, from commits 0e50a97 and earlier of the same day. Three faults of the
first attempts decided the method. The sign-off command was run on the
layout for its frozen, goals, equiv, structure, placement and routing checks
only; the whole run is the release run (record "Release 1.2").

Chains cut at inverters
-----------------------

The first stage stopped while stitching, because every chain traced short:

::

    len 29 u_ifft_front.u_delay_line1.hold_low\[1\]$_DFFE_PP_
    len 0
    Error: spares_place.tcl, 202 invalid command name "NULL"

The tracer followed a chain's scan input net only through buffers. Between
some flip-flops of release 1.0 the next scan input hangs on an inverter that
also drives functional loads (``_41031_`` after
``u_ifft_front.u_delay_line1.address[0]``), and one chain begins with one.
The stage now follows buffers and inverters, as the scan shift script does,
and stops unless each chain reaches its own ``scan_out``. All eight chains then
traced to the lengths of the stitching log of release 1.0.

A cluster at a channel's mouth
------------------------------

The floorplan check failed on the first complete layout:

::

    spare clusters: 24 placed, 24 in the sites file, 2 in channels
    FAIL cluster spare_c14 lies in a macro channel where every register has another cluster within 35 um

The site of ``spare_c14`` was 0.44 um below the channel between map buffer
banks 0 and 1, so it counted as open, and the legalizer spread its cells
into the channel, with the centre 0.11 um inside. The site chooser now takes a
site within 1 um of a channel as in it. A margin of 2 um was tried first. It
took a site 1.5 um below a delay-line channel at the core's south edge for a
channel site and gave 25 clusters, so 1 um was kept: the clusters' cells spread over about five
rows, 1.35 um. The new sites gave 24 clusters again, one in a channel, and
the check passed.

Frozen table
------------

With no except list, the frozen check failed as review finding SP-2
predicted:

::

    FAIL  frozen       3 of 5 items passed, 250 s
            fail placement: 2 changes: u_config.carrier[1].conjugate_q$_DFFE_PP_ (was 53.406 69.12 R0, is 54.594 69.39 MX), u_ifft_back.out_conjugate$_DFFE_PP_ (was 129.6 141.48 R0, is 129.33 141.48 R0)
            fail clock_tree: 48 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), spare_c01_flop0 (added), spare_c01_flop1 (added), spare_c02_flop0 (added) and 43 more

The except list now holds ``spare_*`` and the two registers that moved, and
on the second layout the check passed (6 of 6 items), with cells_added 363,
cells_removed 0, cells_resized 11, cells_moved 2 and nets_rerouted 126. The
nine registers swapped in place appear only as resized cells, so none is
listed.

Figures of the development layout
---------------------------------

================================= ==================== ====================
Figure                            Release 1.1          Development, 1.2
================================= ==================== ====================
flow's worst setup, hold (ps)     +22.13, +12.68       +22.10, +10.26
design area (um2)                 21,255               21,296
spares, other growth (um2)        none                 40.2, 1.0
worst register to cluster (um)    none                 31.9
core chains, shortest to longest  1,097 to 1,098       1,097 to 1,101
================================= ==================== ====================

The flow's own hold figure, from its single extraction, fell by 2.4 ps; its
endpoint was not looked up. The sign-off figures, by mode and corner, are
those of the release run. Not run on
the development layout: the sign-off command's timing, power, IR, DRC, LVS,
gate-level and record checks, and the own scripts other than the floorplan
check and the chain tracer.
