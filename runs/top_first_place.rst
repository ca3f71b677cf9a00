.. ---------------------------------------------------------------------------
.. top_first_place.rst : first placement and global route of the top
.. ---------------------------------------------------------------------------

Top placement and global route with the sized lanes
===================================================

1. Run
------

The top RTL of commit fb0c69d was synthesized with the four lanes as black
boxes (the routed lane's abstract and slow view), floorplanned on the
designed floorplan of commit def7b87 (die 3,204.48 x 2,140.00 um, 6.86 mm2,
lanes west, a spine of 180 um, two bank columns, a south strip of 255 um)
and placed at the slow corner, in a fresh clone with an empty build folder.
The floorplan starts at 63.6% by the plan's definition. Synthesis gave 31,322
cells and 5,919 scan flops, against the plan's 19,000 cells at the top. The
figures are given in the following table.

==============  ===========  ========  ========  =========  =========
Stage           Utilization  WNS (ns)  TNS (ns)  Hold (ns)  Overflow
==============  ===========  ========  ========  =========  =========
Placement       77.4%        -0.291    -1.778    -0.596
Global route                 -0.852    -19.179   -0.592     130,846
==============  ===========  ========  ========  =========  =========

Utilization here is the flow's figure over the top's own rows. Placement
added 27,628 buffers. The floorplan check passes with no miss, and early
sign-off on the placed DEF passes lock, sdc, constrained and exceptions.

2. Diagnosis
------------

Earlier placements of the same netlist on a 3,150 um die: with the
row-stream station fenced into the channel between u_lane1 and u_lane2 the
placer stopped at 101.5% of the top's rows; without the fence and without
cell padding it placed at 83% but missed timing at -0.460 ns; without the
fence and with padding it placed at -0.339 ns. On the wider die the fenced
station still overfilled its channel (100.9%), and with padding the top's
rows were 100.1% full, so the committed flow places the top without fence
and without padding. The buffer count is dominated by the
synchronized resets, which reach some 3,000 reset pins each across the die
and were strung into long buffer chains by timing-driven placement.

The global route shows the spine over capacity at its mid-height cut::

    FIGURE cut_y_um                     1067.85
    FIGURE cut_wires                    1460
    FIGURE cut_tracks                   1088
    FIGURE cut_Metal2_spine_wires       475    (376 tracks)
    FIGURE cut_Metal4_spine_wires       469    (376 tracks)
    FIGURE cut_TopMetal1_banks_wires    362    (302 tracks)

The plan counted about 530 wires against 840 tracks at this cut. The
placement puts far more than the planned buses across it, since the
scheduler and reorder logic of the south strip and the top's stations are
spread over the spine.

3. Next
-------

A buffer tree for each synchronized reset after placement, the stations
held near their lanes and pins, and a recount of the wires at the cut
against the plan, before the first routing of the top.
