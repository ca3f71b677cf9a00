.. ---------------------------------------------------------------------------
.. lane_first_pass.rst : lane at one pixel a cycle in its planned outline
.. ---------------------------------------------------------------------------

Lane at one pixel a cycle, planned outline, to GDS
==================================================

1. Run
------

The lane RTL of commit 64d2581 (P = 1, 4,878 registers) was taken through
every stage of the flow in the planned outline of 1,420.80 x 506.52 um, with
the slot memory in orientation R0 at the north-east corner, 60 um from the
east edge. Four scan chains of 1,218 to 1,220 flops were stitched by
location. The figures of each stage are given in the following table.

==============  ===========  ========  ========  =========  ========  =====
Stage           Utilization  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC
==============  ===========  ========  ========  =========  ========  =====
Floorplan       71.3%
Placement       74.9%        +0.589    0.000     -0.346
Global route                 +0.605    0.000     -0.360     17
Clock tree                   +0.410    0.000     +0.100
Routing                      +0.393    0.000     +0.100               0
Final           78.2%        +0.393    0.000     +0.320
==============  ===========  ========  ========  =========  ========  =====

Hold before the clock tree is with ideal clocks. The final hold figure is
read through the written SPEF; the routing stage's own figure is the repair
margin.

2. Excerpts
-----------

::

    FIGURE synth_cells                  20565
    FIGURE scan_flops                   4878
    FIGURE floorplan_utilization_pct    71.3
    Total  455411  161557  35.47%  1 / 3 / 17        (global route)
    [INFO CTS-0018]     Created 920 clock buffers.
    [INFO CTS-0901]  Latency 1417.5 - 1520.8 ps, skew 103.3 ps
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE final_utilization_pct        78.2

3. Result
---------

The lane meets its outline and its placed-timing target with margin, and
routes without router DRC violations. The floorplan and scan check passes
on the placed DEF. The equivalence check proves the routed netlist equal to
the RTL in 13 s, with scan held off. The abstract and the three timing views
were written from the final database, each corner in a session of its own.
The early sign-off run on the placed DEF gives SIGNOFF PARTIAL, with lock,
sdc, constrained and exceptions passing.

4. Not run
----------

The whole sign-off run (DRC, LVS, IR drop, power, extracted timing in both
modes at both corners) has not been run on this database.
