First runs of release 1.3
=========================

The fix of release 1.3 (ECO chapter) was built on the development build of
release 1.2, whose routed DEF is byte for byte that of the release run
release-1.2, from commits 866dd26 and later of the same day. The sign-off
command was run on the layout with its layout, timing and equivalence checks
(``--only`` without the bench groups), and separately with ``gatesim``; the
whole run is the release run.

Routing with every other net held
---------------------------------

The router of releases 1.1 and 1.2 rerouted neighbours and clock leaf nets of
the nets that it was given (126 nets in 1.2 for 11 swapped registers). For
1.3 the route stage reads the edited DEF into a session of its own and turns
every net but the fix's 22 into a special net with its shapes, so that the
router can only route around them. The fix's nets routed in one pass with
no violation, in 8.5 s:

::

    held nets: 46912, nets of the fix: 22
        Completing 100% with 0 violations.
    Total wire length = 299 um.

The splice copied the 22 routes into the edited DEF, and the frozen check
counted 22 nets rerouted and no cell added, removed, resized or moved. The
clock routing comparison found none of the 370 clock nets rerouted, and the
DEF comparison changed shapes only on M2 to M7 and V1 to V6:

::

    layer        added   removed
    base             0         0
    M1               0         0
    V1              33        27
    M2              57        54
    ...
    M7               1         0
    mask layers: 12 changed, 0 outside the allowed list

M1 and the frozen check
-----------------------

The frozen check's ``layers`` item on M1 failed:

::

    FAIL  frozen       5 of 6 items passed, 371 s
            fail layer/M1: 21 changes: _02480_ (VIA12 new at 23.679 75.717), _02481_ (VIA12 new at 23.571 75.789), ...

Each change is a VIA12 that the fix added or removed. The sign-off command
counts a via as a change on every layer that it has a shape on, and a VIA12
has an M1 pad. Every pin of the kit's cells is on M1, so a spare's output
can only be reached through a new VIA12, and no metal-only fix on this kit
can pass the item. The pads lie inside the pins: the GDS of 1.2 and 1.3,
compared mask by mask (``make mask-xor``, 12 minutes), differ on M2 to M7
and V1 to V6 and not at all on M1 or any base layer. The item is listed in
``signoff/pending`` as a fault of the command, with the mask comparison
standing in for it.

Timing
------

``make net-paths`` reported every net of the fix before and after. The worst
slack through them, in ps, and every other path:

============= ================== ================== ===================
Scene         through, 1.2       through, 1.3       other paths, both
============= ================== ================== ===================
func SS       +352.0, +57.4      +257.4, +81.9      +22.1, +33.1
func TT       +557.1, +33.0      +496.6, +49.2      +149.4, +20.5
func FF       +668.2, +17.8      +626.5, +29.1      +218.6, +10.3
shift SS      +6,228.3, +57.4    +6,140.1, +81.9    +3,497.1, +33.1
shift FF      +6,558.1, +17.8    +6,514.3, +29.1    +3,694.7, +10.3
============= ================== ================== ===================

Each cell gives setup, then hold. The worst setup through the fix is the new
path from the configuration start through the AO22 into
``status_event_q[1]``; hold on the tapped nets rose, since their loads grew.
Every other path kept its worst slack of 1.2 exactly. The sign-off slack
check gave +29.5 ps setup and +10.3 ps hold, as in 1.2.

Equivalence
-----------

The equivalence checker proved the routed netlist equal to the RTL of the 1.1
and 1.3 patches (EQUIVALENT), and the sign-off equiv passed against the
synthesis of 1.1 with the same edits (6 of 6 items). As a probe, the same
netlist against the RTL of 1.1 alone was found different at
``status_event[1]`` (NOT-EQUIVALENT), so the proof does see the fix.

Bench runs
----------

The 1.3 bench first added a thirteenth run, ``address``, and the design check
failed: ``bench/runs: 13 runs (at most 12)``. Its traffic now ends the 1.3
``malformed`` run, which is the parser's framing run and is regenerated in
the 1.3 copy anyway (review case MF-2). With it, lock, design, bench,
coverage and mutants passed, and all 13 mutants of the decode were caught.

Not run here: the power runs and the record; those are the release run's.
