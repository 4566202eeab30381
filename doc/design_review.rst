Design review
=============

The plan was reviewed against the requirements alone, for ordinary
operation, for limits, errors and mode changes, and for its budgets. Each row
gives a case that failed on the plan, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named as in the
verification chapter. The rows ECO-1 to ECO-3 come from the review of the
release 1.1 ECO plan against the released interface and unit chapters, RTL
and model, and the rows SP-1 to SP-5 from the review of the release 1.2 plan
against the ECO and integration chapters and the project's own checks. The
rows MF-1 to MF-5 come from the review of the release 1.3 plan against the
project as released in 1.2 and the sign-off command's documented behaviour,
the rows SG-1 to SG-5 from the review of the release 2.0 plan against
the project as released in 1.3, and the rows LP-1 to LP-3 from the review of
the release 2.1 plan against the project as released in 2.0 and the kit's
macro and gate views, and the rows TD-1 to TD-5 from the review of the
release 3.0 plan against the project as released in 2.1 and the kit's macro
and technology views. The rows CD-1 and CD-2 come from the review of a
compact derivative's plan against the project as released in 3.0. That plan
was dropped, and release 3.1 was built instead. R4 to R10 rows are findings on
a release after it was released.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 2,048-point symbols back to back could not start every N + 32 cycles:
       the third symbol waited for a cyclic-prefix slot to drain at the
       output rate (overhead 1,166 cycles), and with a one-sample reader
       still 256.
     - high
     - The reader takes two samples per cycle from two banks. The start lead
       R is a register. The back-to-back run clocks dfe_clk at 560 MHz or
       faster. At the nominal dfe_clk the output sets the start interval.
     - bench run back_to_back (``FIGURE symbol_overhead_cycles``) at 2,048
       points and a smaller size
   * - DR-2
     - With the exponent taken from max(\|I\|, \|Q\|), a full-scale QPSK
       butterfly output rotated by W8 reached 34,754, and a 64-QAM pattern
       with 4/3 pilots 34,365; a rounding of 32,767 + 32,768 wrapped.
     - medium
     - The shift comes from the peak of \|I\| + \|Q\|, including the pilot and
       preamble amplitudes, and every butterfly, rotation, rounding and the
       output scaling saturate, in the model too.
     - bench run bfp, bit-exact; the IFFT unit test's full-scale cases
   * - DR-3
     - A configuration write or table load between two symbols changed
       symbols already accepted and still queued.
     - high
     - A symbol descriptor is latched when the header is accepted and
       travels with the symbol. A table load waits until no queued or
       in-flight symbol uses the table.
     - bench run config (zone change and table load while symbols are in
       flight)
   * - DR-4
     - A region stopped at the end of the downlink while a packet for it was
       in progress lost the rest of the packet; a region woken in the uplink
       had no rule to stop again.
     - medium
     - Each region stops on its own idle condition, checked every cycle, and
       wakes on demand; the parser holds a beat for a stopped region.
     - the bench's region gate checks in every run: stops judged in the
       gating, uplink, resets and workload runs, wakes in the gating and
       resets runs; control unit test
   * - DR-5
     - After a core reset in mid-packet the parser took a payload beat for a
       header.
     - high
     - TUSER bit 7 marks every header. After a reset or a length mismatch
       the parser discards beats up to the next header and counts them.
     - bench runs resets and malformed
   * - DR-6
     - A port completed a transfer in the cycle in which its reset arrived,
       and the beat was lost.
     - high
     - ``s_axis_tready`` and ``m_dfe_tvalid`` are gated by their own reset
       pin, timed inside the port budgets.
     - bench run resets (resets at several phases, assertions on both
       ports)
   * - DR-7
     - With a tap stage and RVT or LVT clock cells the far registers were
       reached at 400 to 501 ps, over the 350 ps limit.
     - high
     - No tap stage, every clock cell SLVT, double-width M6 and M7 for the
       trunk and the top two levels of each local tree, a stage-by-stage
       insertion budget.
     - the clock report on every routed database at every corner and mode;
       release run: at most 307.4 ps for core_clk and 339.8 ps for scan_clk
       at SS
   * - DR-8
     - With the grid ending at M6 and all of M7 given to signals the supply
       could only enter from the edges, dropping 10%.
     - high
     - VDD and VSS straps on M7 at about 30 um pitch are the block's supply
       pins, and IR drop is judged fed only there.
     - sign-off ir check on the routed database
   * - DR-9
     - A DFE reset during the uplink, with the output region stopped, left
       the FIFO write pointer unreset; after 128-point symbols the two sides
       disagreed.
     - medium
     - A reset of either domain starts the FIFO flush handshake, whose
       request is seen on the ungated clock and wakes the output region
       until it completes.
     - bench run resets (DFE reset alone in the uplink after 128-point
       symbols); output unit test
   * - R2-1
     - Nothing told the generator which OFDMA symbol a packet belonged to.
       With antenna 7 of symbol 3 discarded, a count of 32 packets per
       symbol sent antenna 0 of every later symbol with the wrong pilot
       pattern.
     - high
     - The data-symbol header carries the symbol number and a preamble
       flag, latched in the descriptor. Nothing is derived from counted
       packets.
     - bench run symbols
   * - R2-2
     - A core reset alone cleared the FIFO write pointer at once while the
       read side was reset through a separate synchronizer, so the DFE side
       could see a stale entry as valid.
     - high
     - No pointer is cleared by a reset. Either reset starts a flush
       handshake; the pointers are cleared only after both sides have
       stopped, and the read side presents nothing until then.
     - bench run resets; output unit test (pointers at 13 on both sides,
       resets in each cycle of a crossing)
   * - R2-3
     - A truncated data packet left its map slot open with no rule to
       release it, so the stream stopped after two more symbols.
     - high
     - A length or TLAST mismatch aborts the symbol: its slot and
       descriptor are freed and its partial and holding words and peak are
       cleared.
     - bench run malformed (a truncated packet followed by many symbols);
       map unit test
   * - R3-1
     - In shift mode scan_clk runs from its south pin to the core_clk mux at
       mid-west and the dfe_clk mux at mid-east, about 400 um of wire in
       all. Fed from a pin near the middle of the south edge, the 260 um
       west leg put the registers at 428 ps at SS, over the 350 ps limit.
     - high
     - The pin stands at the south-west, 95 um from the core_clk mux. The
       long leg to the dfe_clk mux is repeated at the spacing of least delay
       on M6, and the dfe_clk tree is matched to the core regions as
       scan_clk sees them, which takes delay cells out of it.
     - the clock report in shift mode on every routed database; release
       run: 339.8 ps at SS
   * - R4-1
     - The gate-level runs simulate the project's model of the clock gate
       cell in place of the kit's cell, and nothing showed that the two
       agree.
     - medium
     - A proof compares the model's GCLK with the kit's Liberty function of
       ``ICGx1_ASAP7_75t_R`` and ``ICGx1_ASAP7_75t_SL`` for every input
       sequence from every start value of the latch, under the plain and the
       four region instance names.
     - ``make gate-model-check``; ``make gate-model-check-fails`` on the
       model whose latch ignores SE
   * - R4-2
     - The first routed layout's sign-off excerpt quoted absolute paths of
       a build machine.
     - low
     - The excerpt quotes its report lines with paths relative to the
       project.
     - the excerpt as committed
   * - ECO-1
     - The sizes run writes 0xE7 to carrier 0's CARRIER_CONTROL to show
       that bits 5 to 7 are ignored. On the ECO design the data symbol and
       preamble after it would leave conjugated, against the run's expected
       output.
     - high
     - The patched case generator writes 0xC7 there and the case is
       regenerated. The interface chapter says that bit 5 is ignored before
       release 1.1. No other case of release 1.0 changes.
     - the sizes run on the ECO design; every other run of release 1.0 with
       its expected output unchanged (the regenerated files compared)
   * - ECO-2
     - Negating Q inside the rounding adder, ahead of the limiter, gives
       −32,768 for a scaled Q of 40,000 where the rule gives −32,767. Cases
       at exactly −32,768 and +32,767 do not tell the two orders apart.
     - high
     - The negation is made after the limiter, and the conjugate run has
       conjugated symbols whose scaled Q is limited high (it must leave as
       −32,767) and low (it must leave as 32,767).
     - bench run conjugate on the patched RTL and on the ECO's netlists
   * - ECO-3
     - A new flip-flop on a chain changes its length and, with the kit's
       inverting scan flip-flop, its polarity, so a top-level test built
       from the notes of release 1.0 would read the chain wrongly.
     - high
     - The new flip-flops stay off the chains, with their untested faults
       listed in the ECO chapter. The integration notes give every chain's
       length and polarity for release 1.1.
     - the scan shift script on the ECO's routed netlist; the integration
       notes
   * - SP-1
     - Spare scan flip-flops with SI on a tie net make the scan shift
       script stop with "scan flip-flops are on no chain", and the
       floorplan check's chain rule fails the same way.
     - high
     - Every spare carries the prefix ``spare_``. Both scripts take spare
       flip-flops as off every chain by design, and fail if one is on a
       chain; the tracer also fails on an untied spare input.
     - the scan shift script and the floorplan check on the 1.2 database;
       ``make spares-stitched-fails`` and ``make spares-trace-fails``
   * - SP-2
     - The frozen comparison counts every instance with a clock pin as a
       clock-tree sink, so the spare flip-flops show as added sinks. A swap
       that keeps name and place changes neither placement nor the tree, so
       an except entry for it fails as unmatched. A register with an
       abutting neighbour must move, so a cells_moved goal of 0 fails.
     - medium
     - ``spare_*`` under except for the clock tree; a swapped register listed
       only where it moved (two, named in the reason); goals of at most 2
       moved, 11 resized, 0 removed and 382 added.
     - the frozen check and goals of the release run of 1.2
   * - SP-3
     - 70 um2 of spares and 0.8 um2 of swap growth on 1.1's 21,254.9 um2 give
       54.009%, over the floorplan check's window, before any stitch buffer.
     - high
     - Spares, swap growth and stitch buffers take at most 60 um2 together,
       with the distance rule at 35 um; the floorplan check prints the growth
       against 1.1 and the margin left in the window.
     - the floorplan check on the 1.2 routed DEF
   * - SP-4
     - The kit has no mux cell, so a cluster with a MUX2 cannot be built.
     - low
     - An AO22 with the cluster's inverter on the select stands in for a mux.
     - the floorplan check's kit rule
   * - SP-5
     - A separate spare checker would duplicate the floorplan check, which
       holds the placement and scan targets and must change for SP-1 anyway.
     - low
     - The spare rules (kit, count, area, ties, open outputs, distance,
       channels) are part of the floorplan check.
     - the floorplan check; ``make spares-removed-fails``, ``make
       spares-connected-fails`` and ``make spares-stitched-fails``
   * - R5-1
     - In 1.1 the eleven new registers, the descriptor bits that they carry
       and the negation logic are out of reach of scan, so a production test
       leaves their stuck-at faults untested, the Q sign of every output
       sample among them.
     - high
     - Release 1.2 swaps the eleven registers to scan flip-flops and stitches
       each into the nearest core chain, with the core chains within four
       flip-flops of each other.
     - the scan shift script on the 1.2 routed netlist; the integration
       notes' chain table
   * - R5-2
     - The ECO chapter said that the sign-off equivalence checks prove the
       ECO equal to the patched RTL and to the patched synthesis. The
       sign-off equiv compares with the release's synthesis carrying the same
       edits, and the rtl check settles 485 points by random runs.
     - medium
     - The ECO chapter gives, for 1.1 and 1.2, what each of equiv, rtl and the
       equivalence checker compares with and whether it proved or sampled.
     - the release reports of 1.1 and 1.2, quoted in the ECO chapter
   * - MF-1
     - make applied every ``eco/*.patch``, sorted by name, to one source
       copy that 1.1 and 1.2 share, so a 1.3 patch there would rebuild 1.1
       with the new abort term and change 1.2 with it.
     - high
     - Release 1.3 has its own patch folder ``eco/address/``, design
       description, case folder and source copy ``build/address/source``,
       applied after the patches of 1.1; 1.1 and 1.2 are built from the 1.1
       patches alone.
     - the release run's record checks of 1.1 and 1.2; the 1.3 frozen check
       against the rebuilt 1.2 database
   * - MF-2
     - The ``sizes`` case writes 0x06, 0x1F and 0x30 and ``malformed``
       writes 0x0B, both expecting no event, so under 1.3 they would fail on
       the new pulses.
     - high
     - Both are regenerated in the 1.3 copy with the new pulse counts (3 and
       13 instead of 0 and 12); 1.0 to 1.2 keep theirs.
     - bench runs ``sizes`` and ``malformed`` of 1.3, on the RTL and the
       routed netlist
   * - MF-3
     - A misaddressed configuration header with TLAST that cuts a symbol or
       a table load aborts two packets from one beat, which the model
       rejected and the bench could not check.
     - medium
     - The interface chapter rules two pulses one cycle apart, the cut
       packet's first; the model and bench carry an abort count per beat.
     - bench run ``malformed`` of 1.3 (cut symbols and table loads)
   * - MF-4
     - The new branches load the address bits and the configuration start,
       so paths from those registers that never pass the new gates slow by
       some picoseconds and break "every other path within 1 ps".
     - medium
     - Every path through a net whose pins or route changed is reported on
       its own before and after and must have positive slack in both modes
       at SS, TT and FF; every other path keeps the worst slack of 1.2
       within 1 ps.
     - ``make net-paths`` on the 1.3 routed database
   * - MF-5
     - The status register's D net is already ``~reset & event_abort``, so
       a term ORed after it would set ``status_event[1]`` at the first edge
       of a core reset that meets a misaddressed header.
     - high
     - The new term is the configuration-start register's D net, which is
       ``~reset & config_start``, ANDed with the decode and ORed with the
       old D net; both are cleared by the core reset.
     - the equivalence checker on the routed netlist; the core resets of
       bench run ``malformed`` of 1.3
   * - R6-1
     - ``scripts/spare_sites.py`` took the row pitch as a fixed 270 DBU, not
       from the DEF's rows.
     - low
     - The script reads the rows' pitch and fails on rows off a common
       pitch.
     - ``make spare-sites-rows-fails``; the sites of 1.2 rebuilt unchanged
   * - R6-2
     - The 25.9 um2 (0.07 point) left in the utilization window after 1.2
       was stated nowhere as the room for later changes.
     - low
     - The ECO chapter states it as the room for any later change that adds
       cells; 1.3 adds none.
     - the floorplan check on the 1.3 routed DEF
   * - R6-3
     - Four levels in sequence would take about five hours, too close to
       the six hours in which a release run must end.
     - medium
     - ``make signoff`` runs each level's sign-off and own checks beside the
       build of the next level, with pinned threads and one whole sign-off
       run at a time, and writes each level's times to
       ``build/signoff_times.txt``.
     - the release run of 1.3, with its times
   * - SG-1
     - The released back-to-back case runs dfe_clk at 1,750 ps, so at
       909 ps the output drains 1.039 samples a core_clk cycle. A
       2,048-point symbol then takes 2,218 cycles to leave (an overhead of
       at least 170 cycles), and its lead of 2,336 is above the no-drop
       bound of 2,167, so symbols are dropped.
     - high
     - The grade's back-to-back case runs dfe_clk at 1.60 ns (625 MHz),
       where its leads of 2,336, 600 and 160 lie inside the window. The
       figure is defined for the grade with dfe_clk at 620 MHz or faster.
     - bench run ``fast_back_to_back`` and its ``symbol_overhead_cycles``
       figure (22 cycles); ``make grade-bench``
   * - SG-2
     - Two levels judged at once need about 60 GB with their own checks,
       more than the machine's 48 GiB.
     - medium
     - ``make signoff`` builds the grade beside the chain of 1.0 to 1.3 on
       the cores that the running sign-off leaves, and judges it after 1.3,
       one whole sign-off at a time.
     - the release run of 2.0, with its times in
       ``build/signoff_times.txt``
   * - SG-3
     - ``scan_clk`` is placed from the south-west macro's edge, and the
       other pins by pin placement on the netlist, so a moved macro or a new
       netlist moves pins that the top level has routed to.
     - high
     - The grade's floorplan copies the outline and every pin's shape,
       layer, place and status from the routed DEF of 1.0. The frozen check
       keeps pins, pin order and outline against that DEF, and the floorplan
       check compares them too.
     - the frozen check of ``salamis_dlm_fast``; ``make check-floorplan``
       with ``--pins-def``; ``make check-floorplan-pins-fails`` (scan_clk
       moved 10 um)
   * - SG-4
     - The lead window allows 3 core_clk cycles for one dfe_clk period,
       which is 3.07 cycles at 909 ps, so a lead chosen at 1.0 GHz can drop
       symbols on the grade.
     - high
     - The output unit chapter derives the grade's windows. The allowance
       covers one dfe_clk period of phase and two of the reader's bursts,
       which probe runs showed the plan's 4 cycles to miss at 2,048 points.
       The integration notes give the windows for software.
     - runs ``lead_2048_low``, ``lead_2048_high``, ``lead_1024_low`` and
       ``lead_1024_high`` of ``make grade-bench`` at 909 ps
   * - SG-5
     - The plan counted as failing every path within 91 ps of the critical
       one, which takes in paths with 91 to 121 ps of slack that still pass.
     - low
     - A path fails at 909 ps when its slack at 1.0 GHz is below 91 ps.
     - ``make path-classes``: the placed layout of 1.0 timed at 909 ps, by
       class
   * - R7-1
     - The README called the open M1 item of 1.3 a fault of the sign-off
       command, though the command documents that ``layers`` covers the
       wires, vias and fill on a layer.
     - minor
     - The README and the ECO chapter say that the item counts a VIA12 onto
       an unchanged pin as an M1 change and can't state that the mask is
       unchanged. The row stays, with the mask comparison standing in.
     - ``make mask-xor`` on the 1.3 GDS
   * - LP-1
     - A macro gate (ICGx1, 46 fF at most) can't drive a register file's two
       clock pins (50 fF), and into a 25 fF RAM pin its edge takes about
       174 ps. Put ahead of the macro buffer of 2.0 it adds about 25 ps at
       SS, where ``scan_clk`` in shift mode had 19.3 ps left under 350 ps.
     - high
     - Each gate drives the macro's buffers of 2.0 and takes its clock one
       tree level earlier than they did, so the gate and the buffer stand in
       place of a tree buffer and the macro buffer. The specification derives
       the stage budget.
     - ``make clock-report`` in both modes at every corner, with the macro
       pins in rows of their own; the electrical check's clock slew
   * - LP-2
     - Synthesis gated the always-on units, whose gates then hung on the
       trunk root and stopped the tree stage, which took every clock gate for
       a regional gate; the gate placement and the clock report did the same,
       and a wrapper gate named ``u_gate`` joined the ``region_enable``
       group.
     - high
     - Only the registers of the units below the regional gates may be
       gated, and synthesis is given both lists. The tree stage, the gate
       placement and the clock report find the four regional gates by
       instance name. Macro gates stand beside their clock pins by a rule of
       their own, and the wrapper gate is ``u_macro_clock``.
     - the trial through the tree stage (run lp-trial); the clock report's
       enable rows, which name the four regional gates and every other gate
       apart
   * - LP-3
     - The ``s_axis_*`` input registers load on shared enables, so behind a
       gate and a buffer they would arrive about 52 ps after the mean, outside
       the 30 ps allowed for port registers, with the same shift off their
       hold slack at FF.
     - high
     - No register on a port path, in an always-on unit, a synchronizer or
       the output FIFO is gated.
     - the clocks check's port register items and the hold slack at FF of
       ``salamis_dlm_fast_lp``
   * - R8-1
     - The output unit chapter's case table and the paragraph below it still
       said that the buffer fails the slot order after a drop and that the
       later cases are not reached.
     - moderate
     - The table and paragraph give a run of the output unit testbench at
       commit dbd73e3: every case passes with seeds 1 to 4 in both simulators
       and from random register states, and the three bad inputs fail.
     - ``make -f tools/out.mk out-test`` (41 s)
   * - R8-2
     - The start lead probes behind the verification chapter's table were
       not in the repository.
     - moderate
     - The case generator writes lead probes. ``make lead-probes`` runs each
       row's highest passing lead and first drop through the released bench
       of the 1.3 copy at 1.0 GHz and of the grade's copy at 909 ps, and
       fails on a pass that drops, a drop that passes, or a run that can't be
       built or run. The table, now with the rows at 909 ps, comes from its
       run.
     - ``make lead-probes`` (30 of 30 probes, 110 s); ``make
       lead-probes-fails``
   * - R7-2
     - No case covered a misaddressed header that cuts a table load still
       waiting for its table, or the timing of its two status pulses.
     - moderate
     - The run ``cut_load`` cuts such loads. Releases 1.3 and 2.0 meet the
       interface's rule, and so does 2.1: the second pulse comes in the cycle after the
       waiting word is written. The released testbench expects every pair
       one cycle apart and reports the three waiting loads, so the run is
       not among the levels' bench runs and its own target expects exactly
       those three reports. No miss is listed.
     - ``make cut-load`` on the 1.3 copy at 1.0 GHz and the copies of 2.0
       and 2.1 at 909 ps
   * - TD-1
     - The ``core_clk`` mux stands at its pin's height, 118 um above the south
       edge, so a ``scan_clk`` pin on that edge gives a leg of at least
       117 um, which the shared rule (a repeater every 110 um) gives two
       BUFx16f: about 64 ps at SS against 32.4 ps, and about 363 ps in shift
       mode from 2.1's 345.4 ps.
     - serious
     - The pin stands at the west end of the south edge, just east of the
       first M7 band, and the derivative's setting
       ``SCAN_FEED_UNREPEATED`` drives the 124.3 um leg to the ``core_clk``
       mux from the pin buffer alone. The specification derives the budget.
       On the trial's first routed tree the shift offset was 38.9 ps, and
       shift mode missed by 7.5 ps on the read word of the front's first
       delay line, which now keeps its enable multiplexers.
     - the tree stage's feed report and ``make clock-report`` in shift mode
       at SS on the trial's routed tree (run tall-trial) and on the
       release's
   * - TD-2
     - The north band needed 177 um of a 168 um core with the permutation
       table and the front's twiddle table beside the front's nine macros.
     - serious
     - The eight front register files stand north in two rows of two facing
       pairs, and both tables go south as a facing pair west of the back's
       pair. The floorplan stage prints each band's width and stops on an
       overrun.
     - the floorplan log (north 162.32 um, south 167.72 um of 167.72 um);
       ``make tall-floorplan-fails`` (a core of 3,000 sites overruns both
       bands)
   * - TD-3
     - The band east of the map banks would hold the IFFT front, IFFT back,
       output and ``dfe_clk`` logic at about 93% against a placement density
       of 0.62.
     - serious
     - The IFFT back is planned in the middle band and the south band above
       its macros, west of the CP banks, and the trial reports density and
       spread by region.
     - ``make region-spread`` on the trial's placement (peak bin 0.83, the
       IFFT back west of centre) and in CI; the clock report's range by
       region
   * - TD-4
     - Rounded up to 872 rows at 3,110 sites the die is 41,301 um2, over the
       goal; rounded down the core falls below 1.0's.
     - serious
     - The derivative's settings give 3,106 sites by 872 rows (a core of
       39,489 um2, a die of 41,249 um2), derived in the specification.
     - the sign-off command's die area against the goal; ``make
       check-floorplan`` with the outline's width to height
   * - TD-5
     - The equivalence job of 2.1 named only the synthesis stages, and the
       synthesis never wrote the hints that a gated synthesis must write, so
       no committed script could reproduce the record's hints job.
     - serious
     - Synthesis writes its hints in the same run as the clock gating, and
       the job takes them, with the clock gates as enables, in two proofs:
       the synthesized netlist against the patched RTL, then the routed
       netlist against the synthesized one.
     - ``make equivalence`` on 2.1 and on 3.0
   * - R9-1
     - The record of 2.1 listed a "synthesis hints" job that no committed
       script can reproduce.
     - moderate
     - The record says what was run, and the job of TD-5 replaces it.
     - ``make equivalence`` on 2.1 (TD-5)
   * - R9-2
     - The run ``cut_load`` fails in the released testbench with three
       errors on pulse pairs that the interface allows, and the README did
       not list it.
     - minor
     - The README lists it among the open items as a known limit of the
       released testbench.
     - ``make cut-load``
   * - R9-3
     - The SLVT share rose from 9.7% to 15.3% in 2.1 and no document said
       why.
     - minor
     - The routing stage's setup repair sized every cell together before
       detailed routing and moved about 1,500 cells on paths that met, most
       on the twiddle multipliers, to SLVT. In 3.0 that repair changes only
       the cells of failing paths (``ROUTE_SETUP_REPAIR``).
     - ``make check-slvt`` on 3.0; the trial's runs A and B (16.5% and 13.4%)
   * - R9-4
     - The latest register of 2.1's IFFT back sits behind the gate of a
       delay line's read word whose 16 flip-flops spread over 44 um.
     - minor
     - In 3.0 the back's line is one register file in its own channel and
       its read word arrived at most 287.7 ps in the trial, while the read
       word of the front's first line, between two channels, was the latest
       sink and keeps its enable multiplexers. The specification states it.
     - ``make clock-report`` on the trial and the release
   * - CD-1
     - The compact plan took 1.0's spread of macro corners (74.2 um) as the
       width of a group of four map or CP banks. Built by the floorplan
       script's rule, a group is 4 x 16.72 + 2 x 10 + 4 = 90.88 um, which
       leaves a 34.2 um gap in the north band for the IFFT back's 3,450
       flip-flops and logic, about 81% against a placement density of 0.62.
     - serious
     - None needed, since the plan was dropped (CD-2). A later outline takes
       its band widths from the floorplan script's own sums, which the plan
       prints with each band's width, and reports each region's planned
       density.
     - the floorplan log's band widths and ``make tall-floorplan-fails``;
       ``make region-spread``
   * - CD-2
     - An outline 12% under 1.0's can't keep the 52% utilization of the
       specification. The routed cells, taps and spares of 2.1 (about
       6,480 um2) and the macros (14,724 um2) need a core of at least
       39,267 um2 at 54%. The plan's core of 34,570 um2 would be at 61.3%.
       The macros are 70% of the used area, so cell-area recovery can't close
       the gap.
     - serious
     - The plan was dropped, and its limits were not locked. Release 3.1
       repairs the power grid of 3.0 instead.
     - ``make check-floorplan`` (the utilization window of 52% to 54%)
   * - R10-1
     - The grid stage of 3.0 left 12 M5 to M6 vias out on VSS at the lower
       edge of the IFFT front's lower row of register files (y = 164.4 um),
       where an M5 strap of a macro grid overlaps the M6 core strap by 12 nm.
       The sign-off drop was 2.61% on VSS against 1.02% on VDD, and that part
       of the macro grid was fed from one side.
     - moderate
     - Release 3.1 adds the via arrays on the routed database of 3.0 and
       extends each M5 strap along its track over the M6 strap, as far as
       the nearest signal wire allows (``flow/grid_vias.tcl``). From 3.1 on,
       the grid stage stops on a crossing without a via
       (``GRID_OPEN_CROSSINGS``), and 3.0 keeps its grid. The finding's
       figure did not hold: the VSS drop fell only to 2.59%, because its
       peak comes from the missing VSS pin strap at the east end of the
       core, so 3.1's own goal of 1.5% is open.
     - ``make grid-vias`` and ``grid-vias-fails`` at 3.1, ``make
       grid-stop-fails`` and ``grid-ci`` in CI, ``make grid-crossings`` on
       every level; the sign-off ir check with the goal of 1.5% (run
       release-3.1)
   * - R10-2
     - The synthesized netlists of 2.1 and 3.0 stay undecided against the
       patched RTL, and the job with the reset named stopped at about
       1,400 s of its 1,800 s budget, so the budget may be what stops it.
     - moderate
     - A job with the reset named and 7,200 s ran on 2.1 and stopped at
       5,010 s with the same 1,800 registers unknown and no gate paired, so
       the budget is not the cause. The small design is a test case. Its
       synthesis hints do not serve with the clock mux cell, with or without
       the reset named, and serve with a buffer in its place. The pending
       rows stay, with that attempt added and their statement about the
       reset corrected.
     - ``make equivalence-long`` on 2.1 (run eq-long); ``make
       equivalence-cases``
   * - R10-3
     - CI was measured at 3.0 only beside the release run (53 minutes on 8
       cores), which says nothing of its time alone.
     - minor
     - The mutant runs of the 1.1, 1.3 and power patches moved from CI to
       ``make signoff``, with their failing cases left in CI, and CI was
       timed alone in a clean clone. The README states the time.
     - ``bash .ci/run`` alone in a clean clone of commit bd59a97: 37 of 37
       in 17.2 minutes
