.. ---------------------------------------------------------------------------
.. top_first_route.rst : top through the clock tree and a first detailed route
.. ---------------------------------------------------------------------------

Top through the clock tree and a first detailed route
=====================================================

1. Runs
-------

Runs T2 and T3 take the top RTL of commit 1aaa051 (reset copies by region,
registered row-station checks) with the routed lane's timing views through
every stage. T2 keeps the outline of run T1 (3,204.48 x 2,140.00 um) and T3
has the outline that 62% starting utilization gives (3,233.76 x 2,156.00
um, spine 209 um). Both use eight threads. Their figures are given in the
following table.

==============  ==========================  ================  ================
Stage           Figure                      T2                T3
==============  ==========================  ================  ================
Synthesis       cells                       31,786            31,786
Floorplan       starting utilization (%)    63.9              62.2
Placement       WNS / TNS (ns)              -0.165 / -1.302   -0.563 / -13.509
Placement       buffers                     25,934            22,852
Clock tree      WNS / hold (ns)             +0.014 / +0.100   -0.002 / +0.100
Clock tree      buffers                     14,425            13,574
Global route    overflow                    129,278           103,288
Global route    mid cut, wires / tracks     1,458 / 1,088     1,490 / 1,216
Detailed route  violations at 2,700 s       485,831           not run
==============  ==========================  ================  ================

2. Placement mode
-----------------

Timed placement buffered the long write and return nets as it went. From
the same floorplan of T2's netlist it gave -0.687 ns and 27,596 buffers at
placement, and plain placement -0.129 ns and 24,466 buffers, -0.057 ns
after the clock tree. Routability-driven placement on top of it changed the
overflow by less than 0.1%. The top now places without timing weights
(flow/lk_tracker/setup.tcl); the lane keeps them.

The repair after placement still adds about 24,000 buffers. Traced to
their sources, the largest shares drive scan_en (1,256), the lanes' output
pins (about 1,400), the reset copies' bypass multiplexers (about 1,100)
and the row writer's 128 data bits (about 23 each), which fan out to all
sixteen banks from one register at mid height.

3. Congestion
-------------

Overflow sits on the spine over its whole height, in the row-stream
channel and over the current-frame column's lower half. TopMetal1, the
only vertical layer over the bank columns, is 117% used, and the row
writer's nets take about 44% of its guide length. A trial with one write
register for each pair row moved the writer's share from 242,000 to
139,000 um but left the total overflow higher in that placement, so it was
not taken. The wider spine of T3 lowered the overflow by a fifth.

4. Detailed route of T2
-----------------------

The detailed route started from 116,944 overflow after the routing stage's
own repair and did not converge.

::

    [INFO DRT-0199]   Number of violations = 223627.
    [INFO DRT-0199]   Number of violations = 382050.
    [INFO DRT-0199]   Number of violations = 485831.
    [WARNING LPN-0187] detailed_route has ended early, as the deadline has passed.
    [ERROR RCX-0577] 9387 faults of the layout; no parasitics are kept.

The route stage now saves its database before extraction when a route is
cut short, but the top is not routed again until the overflow is relieved.
It has no GDS and no whole sign-off run. CI takes it through the clock
tree and global route.

5. Checks on T3
---------------

The floorplan check passes with 0 misses (starting utilization 62.2%,
channels 0, 40 and 0 um, 20 chains). Flat timing of both levels on the
clock-tree stage, with the top's wires estimated from the placement and the
lanes' extracted, passes all four sessions (``make flat-timing-placed``).
These are estimates.

::

    FIGURE flat_func_slow_setup_wns_ns              0.026
    FIGURE flat_func_fast_hold_wns_ns               0.083
    FIGURE flat_shift_slow_setup_wns_ns             26.525
    FIGURE flat_shift_fast_hold_wns_ns              0.083

The bus figures of the same stage stand in the bus plan.
