Idle-to-full power on the second routed layout
==============================================

The sign-off command's power check ran twice on the second routed layout
(run route-second), once on the workload run's downlink burst (4,967 to
313,519 ns, ``FIGURE burst_start_ns`` to ``burst_end_ns``) and once on the
uplink run's window with every region stopped (``FIGURE idle_start_ns`` to
``idle_end_ns``), both at the typical corner in func mode. Standard-cell
power is the total less the macros' power, which the check takes from
Liberty and the per-macro figures of the specification.

============================ ============ ============ ==========
Window                       total        macros       cells
============================ ============ ============ ==========
downlink burst (full load)   182.62 mW    159.86 mW    22.75 mW
uplink, regions stopped      82.63 mW     81.58 mW     1.05 mW
============================ ============ ============ ==========

::

    ratio          4.61 % (limit 15 %)
    power_ratio: PASS

The activity comes from a run without cell delays, so glitch power is left
out. The macros' figures are estimates, since their views are typical only
and hold no real power data.
