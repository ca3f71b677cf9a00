.. ---------------------------------------------------------------------------
.. lane_outline.rst : lane at its planned outline and the first full pass
.. ---------------------------------------------------------------------------

Lane outline and first pass to GDS
==================================

1. Planned outline
------------------

The P = 4 netlist (35,666 cells, 5,773 registers) was floorplanned in the
planned outline of 1,420.80 x 506.52 um, with the slot memory at the
north-east corner. Scan swapping adds about 14.5 um2 a register.

::

    FIGURE synth_utilization_pct        86.1
    FIGURE scan_flops                   5773
    FIGURE floorplan_cell_area_um2      634775
    FIGURE floorplan_utilization_pct    98.9

The lane does not fit: 98.9% before placement against the planned 72%.

2. Trial outline
----------------

To carry the flow through every stage, the height was kept (134 rows, so
four lanes and the 40 um channel still fit the die height) and the width
raised to 1,912.32 um for 72%. The top's die would then be about 490 um
wider, over the 7 mm2 limit, so this outline serves only to exercise the
flow. The figures at each stage are given in the following table (RTL of
10:00, 4 threads, slow corner, 5% derates, 0.24 ns setup and 0.05 ns hold
uncertainty).

=============  ===========  ========  ========  ========  ================  =====
Stage          Utilization  WNS (ns)  TNS (ns)  Hold      Overflow          DRC
=============  ===========  ========  ========  ========  ================  =====
Floorplan      70.1%
Placement      73.2%        +0.460    0.000
Global route                +0.575    0.000               40 tracks, 36
                                                          edges (free
                                                          tracks remain)
Clock tree                  +0.106              +0.100
Routing                     +0.344              +0.104                      0
Final          75.9%
=============  ===========  ========  ========  ========  ================  =====

The tightest global-route area lies under the slot memory's west half, beside
the port registers (112% of what detailed routing can fill, 0.3% of the die
above 100%).

3. Clock tree
-------------

The first tree, with a 50 um cluster diameter, came out 22 levels deep with
2,812 buffers and 2.85 ns of insertion. Leaving the buffer choice to the
tree builder with clusters of eight and ``-max_skew 0.15`` gave::

    [CTS-0018]  Created 995 clock buffers.   Path depth 8 - 9
    [CTS-0901]  Latency 1561.1 - 1677.2 ps, skew 116.1 ps

4. Hold into the slot memory
----------------------------

The first routed database met hold by its own stage report, but a fresh
session read -0.238 ns at the slow corner into the slot memory's A_DIN
(library hold 0.88 ns). The stage had timed on global-route estimates. The
routing stage now writes the extracted SPEF, reads it back and runs one more
repair round. Timing straight after extraction still reads differently from
timing through the written SPEF on the same database (hold -0.36 ns against
+0.34 ns), in both timers. Which reading sign-off matches is not yet known.

5. What follows
---------------

P = 1 and smaller window buffers, which keep only the nine pixels of a row
that the warp uses, are to bring the lane back to its planned outline.
