.. ---------------------------------------------------------------------------
.. release_signoff.rst : whole sign-off runs of the release build
.. ---------------------------------------------------------------------------

Sign-off of the release build
=============================

1. Runs
-------

Run F1 is the release build: the RTL of commit adeae4d through the flow,
constraints and scripts of commit e503f56, which later commits leave
unchanged, at eight threads, the lane first and then the top with the
lane's views. Its layouts were given whole to the sign-off command, the lane
first, since the top's power and levels checks read the lane's own report.
Both runs wrote their figures to runs/signoff.csv (``--record``). The runs
are given in the following table.

==========  ========================================  ===============  ========  ===============
Level       Command                                   Verdict          Time      Checks
==========  ========================================  ===============  ========  ===============
lk_lane     ``signoff run signoff/lk_lane.toml        SIGNOFF PASS     24 min    30 passed, 4
            --record -j 6``                                                      not applicable
lk_tracker  ``signoff run signoff/lk_tracker.toml     SIGNOFF PASS     31 min    31 passed, 3
            --record -j 8``                                                      not applicable
==========  ========================================  ===============  ========  ===============

The lane's frozen, levels, faults and record checks and the top's frozen,
faults and record checks do not apply: nothing is frozen, no fault is
listed, the lane holds no hardened block, and a recording run compares no
record. The verdict lines read as follows.

::

    SIGNOFF PASS lk_lane: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS lk_tracker: 31 passed; not applicable: frozen, faults, record

2. Figures
----------

The main figures of both runs, as the command reported them, are given in
the following table. Slack is the worst of both modes and three corners.

===============================  ==================  ==================
Figure                           lk_lane             lk_tracker
===============================  ==================  ==================
Synthesized cells                21,693              33,808
Registers                        4,878               6,062
Die                              1,308.00 x 506.52   3,233.76 x 2,156.00
                                 um                  um
Cell area                        503,603 um2         771,931 um2
Wire length                      1,250,196 um        5,763,617 um
Setup slack, slow corner         +0.255 ns           +0.214 ns
Hold slack, fast corner          +0.123 ns           +0.109 ns
Timed endpoints                  29,666              41,669
Exceptions, excepted endpoints   2, 0                9, 314
Clock latency, slow corner       1.178 ns            2.447 ns
Port register spread             0.056 ns            0.154 ns
Static IR drop, worst rail       0.026% (0.31 mV)    0.503% (6.04 mV)
Power, workload, typical         15.72 mW            110.2 mW, each lane
                                                     at 15.72 mW
Mutants, all and control         90%, 85%            90%, 85%
DRC and router violations        0, 0                0, 0
===============================  ==================  ==================

The lane's worst setup path is its output register ``u_win_fetch.req_row``
to the pin ``win_req_row[2]``, at its port budget. The top's is
``scan_in[5]`` into ``u_lane0/scan_in[1]`` in functional mode, where the
input's budget and the lane's scan input meet. The survivors of the mutant
draws are the same as in the runs of the last record of function checks
(runs/function_checks.rst, section 7): 1, 17, 28, 101, 106 and 114 at the
top, and 5, 6, 11, 90, 99 and 112 in the lane's draw.

3. Notes of the runs
--------------------

The notes that bear on the result are these. The SRAMs are the kit's black
boxes in DRC and LVS, and the top reads the lane as a black box whose own
run passed. Density was not checked by the DRC deck. Equivalence ran with
``scan_en`` and ``test_mode`` at 0. The IR check is static, with ideal
supplies at the lane's 26 TopMetal1 pin shapes a rail and at the top's 70
VDD and 72 VSS feed points. The power's activity comes from a run without
cell delays, so glitch power is left out. The router's checker skips some
LEF58_ENCLOSURE rules of the technology LEF.

4. Release runs
---------------

The same layouts were then given to the command with ``--release``, which
applies the release bars and fails on an open item, in runs of their own
(``--out build/signoff/release_lane`` and ``release_top``). Both passed, and
the record check, which a recording run leaves out, compared every main
figure with runs/signoff.csv within its 2%. The runs are given in the
following table.

==========  ===============  ========  ==========================================
Level       Verdict          Time      Checks
==========  ===============  ========  ==========================================
lk_lane     SIGNOFF PASS     30 min    31 passed, record among them (-j 3)
lk_tracker  SIGNOFF PASS     30 min    32 passed, record among them (-j 8)
==========  ===============  ========  ==========================================

The verdict lines read as follows.

::

    SIGNOFF PASS lk_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lk_tracker: 32 passed; not applicable: frozen, faults

Both release runs left out the kit's extra DRC rules, as the command does
at a release of over 10,000 cells, and ran 590 rules. The whole runs of
section 1 ran all 862 with no marker, so the extra rules are checked on the
same GDS files. The two rows of the pending list
(the trial global route's overflow and the mutant survivors) name no check
of the command that fails, so the release bars pass with them open. They
stay open items of the release.

5. make signoff
---------------

The bench gained the ``buffer_order`` case with a lane watchdog after the
runs of sections 1 and 4 (the function checks record, section 8). One call
of ``make signoff`` was then made on a clean checkout of commit 6fd901b, in
a folder of its own with an empty home folder, at the default eight
threads. It rebuilt both levels from their RTL to GDS, ran the project's
own checks (routed-level exit checks, views, model check, scan flush, four-
state reset, flat timing, bus figures and utilization) and the sign-off
command whole on the lane and then the top. It ended with exit status 0 in
2,944 s (49 minutes), with the following verdict lines.

::

    SIGNOFF PASS lk_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS lk_tracker: 31 passed; not applicable: lock, frozen, faults
    make signoff rc 0 after 2944 s

The rebuilt layouts equal run F1's. Every main figure came out as in the
table of section 2, the record check passed with all 22 of the top's
figures and the lane's, and flat timing gave the same +0.179 ns of setup
and +0.108 ns of hold, the row stream's longest net 2,837.8 um and a
starting utilization of 62.3%. The lock check had no locked limits to
compare in that folder, and the runs of sections 1 and 4 passed it.
