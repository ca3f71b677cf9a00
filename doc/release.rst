.. ---------------------------------------------------------------------------
.. release.rst : release note of lk_tracker 1.0
.. ---------------------------------------------------------------------------

=========================
LK Tracker Release 1.0
=========================

1. Release
==========

Release 1.0 of ``lk_tracker`` is the hard block of run F1 on IHP SG13G2 at
126 MHz: a top of 3,233.76 x 2,156.00 um with 19 SRAMs and four placements
of the hardened lane ``lk_lane`` (1,308.00 x 506.52 um, one SRAM each). It
is built from the RTL of commit adeae4d through the flow, constraints and
scripts of commit e503f56 at eight threads. Its sign-off runs were made at
commit f0d8fd9, whose flow files are the same, and its documents and
records stand in the commits that follow. Both levels give SIGNOFF PASS in a whole
run of the sign-off command on this build.

2. Contents
===========

The release holds the folders given in the following table. The GDS,
netlists and SPEF are not committed, and ``make views`` builds them.

==================  ==========================================================
Folder              Contents
==================  ==========================================================
``rtl/``            SystemVerilog of both levels, frozen at commit adeae4d
``tb/``             testbench, port monitors and the scan and reset checks
``model/``          reference model, case generator and protocol models
``tests/cases/``    generated cases, each with its expected results
``constraints/``    SDC of both levels in functional and shift mode
``flow/``           layout scripts, shared and by level
``scripts/``        floorplan, routed-level, flat timing, bus, model and
                    clock landing checks
``views/``          LEF and Liberty of both levels at the slow, typical and
                    fast corners in both modes, from run F1
``signoff/``        sign-off configurations, locked limits and open items
``doc/``            specification, interface, design review, bus plan
                    (revision 4), integration notes and this note
``runs/``           run table, run records and the sign-off record file
``tools/``          tool layer with versions and the steps each tool runs
==================  ==========================================================

3. Runs Behind the Figures
==========================

The figures of the README, the integration notes and the bus plan come
from the runs given in the following table, all on run F1's build.

======================================  ===================================  ===================
Run                                     Result                               Record
======================================  ===================================  ===================
Lane, whole sign-off run                SIGNOFF PASS, 30 checks, setup       runs/release_signoff
                                        +0.255 ns, hold +0.123 ns
Top, whole sign-off run                 SIGNOFF PASS, 31 checks, setup       runs/release_signoff
                                        +0.214 ns, hold +0.109 ns
Lane and top, release bars              SIGNOFF PASS at both levels          runs/release_signoff
``make flat-timing``                    func setup +0.179 ns, fast hold      runs/index
                                        +0.108 ns, shift passes
``make lane-boundary``                  setup +0.051 ns on the hand-off      runs/index
                                        SPEF, every lane port budget held
``make model-check``                    24 of 24 models within margin        runs/views_and_models
``make bus-figures``                    every bus positive, row stream       doc/bus_plan
                                        +0.179 ns
``make signoff``, clean checkout        SIGNOFF PASS at both levels, 49 min  runs/release_signoff
======================================  ===================================  ===================

4. Open Items
=============

Two items stay open, each in the pending list of the sign-off
configuration with its figures. The trial global route of the top counts
10,301 tracks over capacity, which the detailed route clears, and three
attempts to remove it missed (the top global-route record, sections 3 to
6). Of the mutants that survive the sign-off command's draws, one at the
top (the window latency monitor's tie-break) has no killing test, and the
others are argued equivalent at the ports without proof (the function
checks record, section 7).

The following were not run. No chip-level run was made, so there is no pad
ring, chip grid or chip-level timing. Density fill, crosstalk, capture at
speed and pattern generation were not run, and the IR drop is static with
ideal supplies.
