.. ---------------------------------------------------------------------------
.. lane_signoff.rst : whole sign-off runs of the lane
.. ---------------------------------------------------------------------------

First whole sign-off run of the lane
====================================

1. Run
------

The lane of run L5 (RTL of commit 64d2581, flow of commit 61801a2, views
written from the routed database) was rebuilt from its clock tree onwards
and given to ``signoff run signoff/lk_lane.toml`` whole, with its GDS,
DEF and synthesized netlist. The run took 30 minutes, most of it in the
kit's DRC deck (1,790 s). Its verdict was SIGNOFF FAIL on two checks, and
every other check passed. The figures of the run are given in the
following table.

=========================  ==================
Figure                     Value
=========================  ==================
Synthesized cells          21,670
Die area                   719,660 um2
Cell area                  513,370 um2
Wire length                1,285,300 um
Setup slack                +0.528 ns
Hold slack                 +0.120 ns
Timed endpoints            29,666
Power (workload)           16.64 mW
=========================  ==================

2. Misses
---------

The two failing checks are listed below with the report's lines.

::

    FAIL  structure    5 of 6 items passed, 37 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lk_lane: run once with --record, and commit it

The lane holds no reset synchronizer or reset copy, because its reset comes
from the top's registered copy, which test_mode already bypasses. Its
test_mode port is declared so that the lane's scan interface matches the
top's, and has no load. It is now listed under ``[[allow]]`` with that
reason. The record file is written by a run with ``--record``, which
followed.

3. Notes of the run
-------------------

The report's notes that bear on the result are these. Equivalence and the
RTL comparison ran with ``scan_en`` and ``test_mode`` at 0. The RTL
comparison rests 137 of 14,926 compare points (the structure-matrix
products in ``u_grad``) on 20,000 random cycles instead of a proof. The
SRAM is a black box in DRC and LVS. Density was not checked by the DRC
deck. The IR check fed each supply over its 28 TopMetal1 pin shapes as
ideal sources. Six mutants survived, within the bars (see
``function_checks``).

4. Second run
-------------

The same layout was run again whole with ``--record``, after the
``[[allow]]`` entry, and gave SIGNOFF PASS: 28 checks passed, and frozen,
rebuilt, levels, goals, faults and record had nothing to judge. The run
wrote the lane's rows of ``runs/signoff.csv``, against which later runs are
compared. Its last lines are these.

::

    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lk_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The bench figures of this run (track 49,260 cycles) come from the top's
testbench with the top RTL that followed, of the commit that carries this
record; the lane RTL is that of run L5.

5. Run L7: the narrower lane
----------------------------

The lane's outline went from 1,420.80 to 1,308.00 um wide (height
unchanged, 506.52 um), so that the top's spine takes the 112.80 um; the
reason and the top's figures are in ``top_congestion``. The netlist is
unchanged (RTL of commit 64d2581, 21,670 synthesized cells), and it now
starts at 78.0% utilization (71.3% before). The flow, at eight threads,
routed it with no violation, and ``signoff run signoff/lk_lane.toml
--record`` on its GDS gave SIGNOFF PASS in 12 minutes (DRC 702 s): 28
checks passed, and frozen, rebuilt, levels, goals, faults and record had
nothing to judge. The run rewrote the lane's rows of ``runs/signoff.csv``.
Its figures against run L6 are given in the following table.

=========================  ==================  ==================
Figure                     L6                  L7
=========================  ==================  ==================
Die area                   719,660 um2         662,530 um2
Cell area                  513,370 um2         509,710 um2
Wire length                1,285,300 um        1,219,020 um
Setup slack                +0.528 ns           +0.562 ns
Hold slack                 +0.120 ns           +0.131 ns
Power (workload)           16.64 mW            16.52 mW
=========================  ==================  ==================

Its last lines are these.

::

    PASS  drc          3 of 3 items passed, 702 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lk_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

4. Runs L8 and L9
-----------------

Runs L8 and L9 rebuilt the lane from its floorplan with the flow's wire
figures corrected. The platform's RC script had left the technology's via
resistance far below its value (Via1 at 2 ohm in the saved database and
0.002 ohm once the script ran again, against 20 in the technology LEF).
In L8 read_extracted takes the LEF's values first, and in L9 the estimates
of every stage also come from the extraction rules with those values. The
lane's RTL gained only simulation-time guards on its checks, and its
synthesized netlist is the same file. In L9 the flow ended at +0.455 ns
setup and +0.321 ns hold (fast). ``signoff run signoff/lk_lane.toml
--record`` gave SIGNOFF PASS with 28 checks passed on each (DRC 591 s and
661 s), and L9's run rewrote the lane's rows of ``runs/signoff.csv``. The
following table compares them with L7.

=========================  ============  ============  ============
Figure                     L7            L8            L9
=========================  ============  ============  ============
Cell area                  509,710 um2   509,820 um2   503,840 um2
Wire length                1,219,020 um  1,219,020 um  1,241,540 um
Setup slack                +0.562 ns     +0.561 ns     +0.488 ns
Hold slack                 +0.131 ns     +0.130 ns     +0.122 ns
Power (workload)           16.52 mW      16.52 mW      15.74 mW
=========================  ============  ============  ============

L9's last lines are these.

::

    PASS  drc          3 of 3 items passed, 661 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lk_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
