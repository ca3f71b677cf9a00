.. ---------------------------------------------------------------------------
.. release.rst : release note of lk_tracker 1.2
.. ---------------------------------------------------------------------------

=========================
LK Tracker Release 1.2
=========================

1. Release
==========

Release 1.2 of ``lk_tracker`` is the hard block on IHP SG13G2 at 126 MHz
of runs S4 and Y2: the lane ``lk_lane`` of run S4, signed off again with
the shift reset budget of its constraints, and release 1.1's ECO'd top
(run X5 on the top of run S4) with the second metal-only ECO of run Y2.
Release 1.2 changes timing only. Its function, ports, registers and ID
(0x4C4B5402) are release 1.1's, and the outline, pins, SRAMs, lane
placements and scan chains are release 1.1's too. The figures of this note
come from commit 76189b5.

2. Changes from Release 1.1
===========================

The changes are given in the following table.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
Lane shift constraints   the budget of ``rst_n`` counts from the shift period, since in
                         shift the pin follows the core synchronizer's second flop; the
                         lane's layout is unchanged
Top change               metal-only, on spares: two buffers repeat the settings
                         registers' load enable and a buffer clone drives its north
                         branch, two buffers repeat the return tiers' template tag; 19
                         connections on 12 nets, Metal1 to TopMetal1, no cell added,
                         removed, resized or moved, 29 nets rerouted
Hand-off views           the top's LEF and Liberty renewed from run Y2; ``make
                         lane-boundary`` passes on them in every placement, mode and
                         corner, and ``make signoff`` fails when it fails
Shift mode               shift starts no earlier than the second rising ``clk`` edge
                         after ``rst_n`` is released (LK Tracker Specification, section
                         2.3)
=======================  ===============================================================

The change list is eco/lk_tracker_1_2.changes, written by
scripts/eco_timing_changes.py from eco/release_1_2.plan and release 1.1's
ECO'd netlist and DEF. Release 1.1's list stays in eco/lk_tracker.changes,
and make applies both in turn.

3. Runs Behind the Figures
==========================

The figures of the README and the integration notes come from the runs in
the following table.

======================================  ===================================  =====================
Run                                     Result                               Record
======================================  ===================================  =====================
Lane S4, whole sign-off run with        SIGNOFF PASS, 31 checks, setup       runs/release_1_2_eco
release 1.2's constraints               +0.283 ns, hold +0.106 ns
Top S4, whole sign-off run              SIGNOFF PASS, 31 checks              runs/release_1_2_eco
ECO'd top Y2, whole sign-off run        SIGNOFF PASS, 33 checks, setup       runs/release_1_2_eco
                                        +0.361 ns, hold +0.109 ns, 29 nets
                                        rerouted
Release bars, lane and ECO'd top        SIGNOFF PASS, lane 31 checks, ECO'd  runs/release_1_2_eco
                                        top 34 checks
``make lane-boundary``                  passes in every placement, mode      runs/release_1_2_eco
                                        and corner
``make top-eco2-flat-timing``           func setup +0.195 ns, fast hold      runs/release_1_2_eco
                                        +0.088 ns, shift passes
``make model-check``                    24 of 24 models within margin        runs/release_1_2_eco
``make signoff``, clean checkout        same layouts, SIGNOFF PASS on the    runs/release_1_2_eco
                                        lane, the top and the ECO'd top,
                                        64 min
======================================  ===================================  =====================

4. Rebuilding Releases 1.1 and 1.0
==================================

Release 1.1 is runs S4 and X5. Its RTL patch, change list, flow and views
stand at commit 8cef798, and ``git checkout 8cef798`` followed by ``make
signoff`` rebuilds it with its own figures and sign-off runs. Release 1.0
is run F1, without spares, at commit 18722e8, rebuilt in the same way.

5. Open Items
=============

Two items stay open, each in the pending list of the sign-off
configuration with its figures. The trial global route of the top
overflowed in release 1.0 and was not taken again. One surviving mutant at
the top has no killing test, and the others are argued equivalent at the
ports without proof.

The ECO kept the floors of its plan for every setup endpoint near zero and
for the worst setup of both readings, but 11 result outputs' hold and 14
top-side hold shares of lane pins read 0.001 ns lower than in release 1.1,
and the sign-off command's worst hold 0.006 ps lower (release 1.2 ECO
record, section 7). The top-side hold shares at the lane
inputs keep +0.016 ns at least, from the base's repair.

The following were not run. No chip-level run was made, so there is no pad
ring, chip grid or chip-level timing. Density fill, crosstalk, capture at
speed and pattern generation were not run, and the IR drop is static with
ideal supplies.
