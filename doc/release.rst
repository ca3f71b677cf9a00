.. ---------------------------------------------------------------------------
.. release.rst : release note of lk_tracker 1.1
.. ---------------------------------------------------------------------------

=========================
LK Tracker Release 1.1
=========================

1. Release
==========

Release 1.1 of ``lk_tracker`` is the hard block on IHP SG13G2 at 126 MHz
of runs S4 and X5: the lane ``lk_lane`` and the top of run S4, built from
the RTL of release 1.0 (commit adeae4d) with spare cells at both levels,
and the metal-only ECO of run X5 on that top. The outline, pins, SRAMs and
lane placements are those of release 1.0. The bases were built through the
flow of commit 0a68580 at eight threads and signed off there, and the ECO's
change list, stage and configuration are those of commit 60a89bc. The
figures of this note come from commit c20b87d.

2. Changes from Release 1.0
===========================

The changes are given in the following table.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
ID                       reads 0x4C4B5402, the low byte giving the revision
STATUS[3]                rejected seen: set by a result of status 3 in the cycle in
                         which LOST_COUNT counts it, cleared by CLEAR with the
                         counters' rule and by ``rst_n`` (LK Tracker Interface, section
                         6.1)
Spare cells              20 clusters in the lane and 28 at the top, each with gates, two
                         reset scan flops, two diodes and ties (LK Tracker
                         Specification, section 9.1)
Lane repair              setup repair aims 0.1 ns past zero, so that the lane's slow
                         timing view leaves the top its period
Lane reset drivers       three lane reset pins take a stronger bypass mux at the top
Top change               metal-only, on spares: 47 connections on 45 nets, Metal1 to
                         TopMetal1, no cell added, removed, resized or moved
Scan chains              chains 0 and 2 of the top hold one more flop each (1,956 and
                         1,955)
Views                    LEF and Liberty renewed: the lane's from S4, the top's from X5
=======================  ===============================================================

Software that masks STATUS to bits [2:0] sees no change. The RTL of release
1.1 is the patch eco/release_1_1.patch on the RTL of release 1.0. make
applies it to a copy, and the RTL under ``rtl/`` stays that of the frozen
bases, so that make rebuilds them.

3. Runs Behind the Figures
==========================

The figures of the README and the integration notes come from the runs in
the following table.

======================================  ===================================  =====================
Run                                     Result                               Record
======================================  ===================================  =====================
Lane S4, whole sign-off run             SIGNOFF PASS, 31 checks, setup       runs/release_1_1_eco
                                        +0.283 ns, hold +0.106 ns
Top S4, whole sign-off run              SIGNOFF PASS, 30 checks, setup       runs/release_1_1_eco
                                        +0.106 ns, hold +0.109 ns
ECO'd top X5, whole sign-off run        SIGNOFF PASS, 33 checks, setup       runs/release_1_1_eco
                                        +0.106 ns, hold +0.109 ns
Release bars, lane and ECO'd top        SIGNOFF PASS, lane 31 checks, ECO'd  runs/release_1_1_eco
                                        top 34 checks
``make top-eco-flat-timing``            func setup +0.195 ns, fast hold      runs/release_1_1_eco
                                        +0.089 ns, shift passes
``make model-check``                    24 of 24 models within margin        runs/release_1_1_eco
``make bus-figures``                    every bus positive, row stream       doc/bus_plan
                                        +0.328 ns
``make signoff``, clean checkout        SIGNOFF PASS at both levels and on   runs/release_1_1_eco
                                        the ECO'd top, 89 min
======================================  ===================================  =====================

4. Rebuilding Release 1.0
=========================

Release 1.0 is run F1, without spares. Its RTL, flow and views stand at
commit 18722e8, and ``git checkout 18722e8`` followed by ``make signoff``
rebuilds it with its own figures and sign-off runs, as its release note at
that commit gives.

5. Open Items
=============

Three items stay open, each in the pending list of the sign-off
configuration with its figures. ``make lane-boundary`` fails on the
hand-off SPEF of release 1.1 (0.156 ns of setup at three working-set
registers, and the lanes' reset pins in shift), which the flow's flat
timing and the sign-off command's timing pass. The trial global route of
the top overflowed in release 1.0 and was not taken again. One surviving
mutant at the top has no killing test, and the others are argued
equivalent at the ports without proof.

The following were not run. No chip-level run was made, so there is no pad
ring, chip grid or chip-level timing. Density fill, crosstalk, capture at
speed and pattern generation were not run, and the IR drop is static with
ideal supplies.
