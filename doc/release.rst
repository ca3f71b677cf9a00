.. ---------------------------------------------------------------------------
.. release.rst : release note of lk_tracker 2.0
.. ---------------------------------------------------------------------------

=========================
LK Tracker Release 2.0
=========================

1. Release
==========

Release 2.0 of ``lk_tracker`` is the hard block on IHP SG13G2 at 126 MHz
of runs Z6 (lane) and Z12 (top). It is a new base: both levels are
synthesized and laid out again from the RTL, with release 1.1's change
folded in, and its clock gates cut the workload power from 110.8 mW to
73.96 mW. Its function, ports, registers and ID (0x4C4B5402) are
release 1.1's, and the outline, floorplan, lane placements, pins, supply
grid, spare plan and scan chains are release 1.2's. Release 2.0 replaces
release 1.2 as the hand-off. The figures of this note come from commit
f760e5a.

2. Changes from Release 1.2
===========================

The changes are given in the following table.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
RTL                      release 1.1's patch folded in; a lane's response registers
                         load only in a cycle with ``win_rsp_valid`` or
                         ``tpl_rsp_valid`` set, with the same value in every cycle
Clock gates              synthesis infers a latch-based gate for every group of four
                         or more registers that holds through its enable, 176 in a
                         lane and 392 at the top, beside the RTL's 46 and 16
Test enables             every inferred gate's test enable is ``test_mode``, the RTL's
                         gates keep ``scan_en``; every gate is open in ``shift``
Layout                   both levels placed and routed again on release 1.2's
                         floorplan; soft blockages keep logic out of the middle of the
                         bank pairs' pin channels; 30 cell changes on the routed top
                         (row-stream input buffers, two capture clocks, delay cells
                         at 17 lane pins)
Power                    block 73.96 mW, lane 9.92 mW at the typical corner on
                         the workload (release 1.2: 110.8 and 15.86 mW)
Hand-off views           LEF and Liberty of both levels renewed from runs Z6 and Z12
=======================  ===============================================================

3. Runs Behind the Figures
==========================

The figures of the README and the integration notes come from the runs in
the following table.

======================================  ===================================  =====================
Run                                     Result                               Record
======================================  ===================================  =====================
Lane Z10, whole sign-off run            SIGNOFF PASS, 30 checks, setup       runs/release_2_0
(layout of Z6)                          +0.220 ns, hold +0.110 ns, 9.92 mW
Top Z12, whole sign-off run             SIGNOFF PASS, 32 checks, setup       runs/release_2_0
                                        +0.206 ns, hold +0.110 ns, 73.96 mW
Release bars, lane and top              SIGNOFF PASS, lane 31 checks (19     runs/release_2_0
                                        min), top 33 checks (27 min)
``make lane-boundary`` (BZ12)           passes all eight sessions            runs/release_2_0
``make flat-timing``, corners'          func setup +0.047 ns, fast hold      runs/release_2_0
extraction (VZ12)                       +0.075 ns, shift passes
``make bus-figures``                    every bus positive, row stream       doc/bus_plan
                                        +0.047 ns
``make model-check``                    24 of 24 models within margin        runs/release_2_0
``make signoff``, clean checkout        same layouts, SIGNOFF PASS on the    runs/release_2_0
                                        lane and the top, 69 min
======================================  ===================================  =====================

4. Rebuilding Releases 1.x
==========================

The locked testbench is now release 1.1's, so the 1.x releases are rebuilt
from a clone at their commit, outside the project folder. Release 1.2 is
runs S4 and Y2 at commit e8997fa, release 1.1 runs S4 and X5 at commit
8cef798, and release 1.0 run F1 at commit 18722e8, and ``git checkout``
of the commit followed by ``make signoff`` rebuilds each with its own
figures and sign-off runs.

5. Open Items
=============

Two items stay open, each in the pending list of the sign-off
configuration with its figures. The trial global route of the top
overflows by 10,641, which the detailed route clears. One surviving mutant
at the top has no killing test, and the others are argued equivalent at the
ports without proof.

The following were not run. No chip-level run was made, so there is no pad
ring, chip grid or chip-level timing. Density fill, crosstalk, capture at
speed and pattern generation were not run, and the IR drop is static with
ideal supplies.
