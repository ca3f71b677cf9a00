.. ---------------------------------------------------------------------------
.. function_checks.rst : bench, coverage and mutants of the first RTL
.. ---------------------------------------------------------------------------

Bench, coverage and mutants
===========================

1. Runs
-------

The functional sign-off checks were run on the RTL of commit fb0c69d with
the lane changes of commit 64d2581, at P = 1. The bench check builds the
testbench in Verilator and runs its ten runs at the clock periods of the
design files. The results are given in the following table.

============  ==========================  ==============  ========
Level         Checks                      Result          Time
============  ==========================  ==============  ========
lk_tracker    lock, design, bench         14 of 14 pass   41 s
lk_lane       lock, design, bench         13 of 13 pass   38 s
lk_tracker    coverage                    3 of 3 pass     98 s
lk_tracker    mutants                     2 of 2 pass     1,084 s
lk_lane       mutants                     2 of 2 pass     686 s
============  ==========================  ==============  ========

The lane is tested where it stands, as each of dut.u_lane0 to dut.u_lane3.
The bench figures were::

    bench_track_cycles=49257 bench_iteration_cycles=64 bench_pixels_per_cycle=1
    bench_window_latency_cycles=7 bench_row_write_latency_cycles=4

Scaled to four pixels a cycle, the workload takes 12,314 cycles against
16,000 and iterates every 16 cycles against 16.

2. Surviving mutants
--------------------

The draw left ten survivors, within the bars of both the general and the
control draws. Each needs a better test. They are the following::

    16  lk_regs.sv:244       lim_v2_clamped[2] stuck at 0 in the level-2 margin
    17  lk_solve.sv:231      case match of 'partial <= product' stuck at 1
    27  lk_lane_ctrl.sv:481  a slot's gxx never reset
    31  lk_scheduler.sv:514  run_y never reset
    96  lk_scheduler.sv:403  'run_seq[entry] == done_seq' stuck at 1
    102 lk_lane_ctrl.sv:161  '!tpl_needed[candidate]' stuck at 1
    108 lk_row_writer.sv:160 channel_valid stuck at 0 in command_excused
    109 lk_reset_copy.sv:19  test_mode inverted in a lane reset copy
    110 lk_lane.sv:409       slot memory wen stuck at 1 for tpl_word_early
    111 lk_regs.sv:191       write_settings stuck at 1 for settings_toggle

Survivor 109 changes only the shift mode, which the bench enters only for a
short interval; the scan shift simulation is the test that will reach it.
Survivors 27 and 31 lose a reset value; the runs have not yet been read to
see why no output shows it.

3. Not run
----------

The lane's own draw left six survivors, listed in its mutants report and
in the pending list. Gate-level simulation was not run.

4. Draw on the RTL of commit 1aaa051
------------------------------------

The reset copies and the row station's registered checks changed the RTL,
so the draw changed. On that RTL the top's draw left ten survivors (86.7%
general, 70% control). The bench's new run ``lanes`` measures each lane's
window latency alone, checks the settings and STATUS while a feature still
runs, holds back the last row a feature can need, and checks the row write
latency across a pair change. It kills survivors 16, 98, 109 and 113, and
the draw now catches 90% (general) and 85% (control). The remaining
survivors, at the top and in the lane's own draw, are listed in the
following table with the reading that leaves each without a killing test.

========  ====================================  ==================================================
Survivor  Change                                Reading
========  ====================================  ==================================================
1         latency monitor's tie-break           only two lanes' first rows in one cycle show it,
                                                and the specification bounds only the
                                                uncontended latency; no test
17        ``partial`` loaded on every step      every read of ``partial`` follows a load in the
                                                original too; equivalent
28        a slot's gxx never reset              the first solve of each level rewrites it, and a
                                                reset drops every running feature; equivalent
101       ``word_count`` never reset            a stream reads its count only after its next
                                                start-of-image beat; equivalent under the
                                                interface's stream order
106       buffer-order rule of a slot           a break can only deadlock a lane, which no run
                                                provoked; no test yet
114       slot memory word loaded every cycle   at P = 1 the word does not change during its
                                                slot's first pass; equivalent at P = 1
lane 5    window request row held               changes only while valid is 0, which the
                                                station ignores; not visible at the top
lane 6    window buffer select                  at P = 1 the last read of a turn comes 8 cycles
                                                before the change; equivalent at P = 1
lane 11   buffer-order rule, inverted           as 106; no test yet
lane 90   ``solve_first`` inverted              turns are always 64 cycles, so the solve starts
                                                with the right value; equivalent
lane 99   template landing buffer               a slot never holds both buffers; equivalent
lane 112  template request column held          as lane 5; not visible at the top
========  ====================================  ==================================================

These readings come from the simulations of each mutant against all eleven
runs and from the specification, not from a proof.

5. Late-pair rules
------------------

The scheduler records the last pair only at a dispatch, rejects a head
outside the image at once, and records nothing at a pair change. The
scheduler model takes the other value of each of these three rules, and the
model runs that set one of them to the block's value find a feature of the
next pair rejected, or a deadlock, with a feature source that keeps no rule
of its own. The runs were repeated on the model of commit a7630bc, with two
threads, as given in the following table.

============  ==============  ========  ======  ==========================================
Run           Rule set false  States    Time    Counterexample
============  ==============  ========  ======  ==========================================
pipe_pair     PAIR_ON_LEAVE   308,443   5 s     next pair rejected as late
pipe_outside  OUTSIDE_WAITS   409,916   7 s     next pair rejected as late
pipe_change   PAIR_AT_CHANGE  639,313   13 s    deadlock
============  ==============  ========  ======  ==========================================

Each trace was turned into port stimulus. In pipe_pair, pair 0 streams with
no feature, pair 1 has one feature outside the image, and a feature of parity
0 reaches the head while the band holds pair 1. In pipe_outside the outside
feature of pair 1 arrives while the band still holds pair 0. In pipe_change a
feature of pair 0 arrives after pair 1 has begun. In the model the record of
pair 0 came from the rule under test; in the block it comes only from a
dispatch, so each trace is run twice, once as found and once with a tracked
feature dispatched in pair 0 first. The bench run ``pair_rules`` holds the six
cases, each from a reset, and checks every result against the specification,
section 5.4, with the expected results written by the case generator
(``tests/cases/pair_rules``). The results are given in the following table.

======================  ======================================  ===============  ======
Case                    Outcome by the specification            Rules broken     Result
======================  ======================================  ===============  ======
pipe_pair               outside rejected, next feature waits    4 (pairs 0, 1)   pass
                        and is tracked on the rows of pair 2
pipe_pair recorded      out-of-order and next feature rejected  1, 4 (pair 1)    pass
pipe_outside            both outside rejected in pair 0, next   4 (pairs 0, 1)   pass
                        feature tracked on the rows of pair 2
pipe_outside recorded   late feature and next feature rejected  2, 4 (pair 1)    pass
pipe_change             late feature of pair 0 tracked on the   3, 4 (pairs 0,   pass
                        rows of pair 2 (the wrong frames)       1)
pipe_change recorded    late feature of pair 0 rejected as a    3                pass
                        late pair
======================  ======================================  ===============  ======

No feature that the specification tracks was rejected. Every late-pair reject
that the models found needs a stimulus that breaks one of the feature rules of
the LK Tracker Interface, section 3, which now state the margin of rule 2
and the end of a pair exactly.

The bench no longer assumes those rules. A port monitor (``lk_front_monitor``)
checks the row stream order, the end of each pair and the four feature rules
in every run, and fails the run at the first breach unless the stimulus named
that feature or pair as a deliberate breach beforehand. The cases above name
their breaches, and so do the case runs whose features the specification
rejects as out of order (``lost``, ``mixed`` and the runs that reuse them).
The ``backpressure`` run broke rule 2 as first written, with a fixed margin of
2,048 cycles: feature 257 came 787 cycles before its row could be replaced,
while the queue ahead of it was empty. The rule now counts the queue's real
delays, and the run keeps it.

Each check was seen to fail once on a bad stimulus, by hand, in the
Verilator build of the bench check and in the simulator, with the results in
the following table. None of these runs is part of CI.

===========================================  ===============================================
Run                                          First failure
===========================================  ===============================================
``pair_rules +strict_front +keep_going``     rule 4 (pair 0 without a good feature), then
                                             rules 1, 2 and 3 and each case's count; 21
                                             checks fail
``backpressure +front_margin=2048``          rule 2, feature accepted 780 cycles before its
                                             row 311 of level 0 could be replaced
``latency +skip_line=3``                     stream order, a beat of frame 0 level 1 where
                                             line 3 (frame 1, level 0, row 1) is due
``lanes +skip_line=433``                     pair 0 ends before row 30 of frame 1, level 2,
                                             which its feature needs
===========================================  ===============================================

The bench check on this RTL (``signoff run signoff/lk_tracker.toml --only
bench``) passed 16 of 16 items with the twelve runs in 20 s, and the same
figures as before (``bench_track_cycles=49260``, window latency 7, row write
latency 4). The new run takes 0.9 s and 48,790 cycles. The simulator runs all
twelve runs as well (``make bench``). The ``pair_rules`` row is gone from the
pending list.

The scheduler model itself still takes the three rules as true. A model run
with the block's values and a source that keeps the feature rules was not
made, so the claim that the rules suffice rests on the bench cases and on
reading the scheduler, not on a proof.

6. Resets
---------

The reset tests of the requirements were mapped onto the bench runs, and the
result is the table in the LK Tracker Interface, section 2.6. Three were
missing or only near: no transfer was presented in the first cycle after a
reset (the agents started a cycle or more later), a CLEAR was never cut by a
reset, and a counter read was cut by each reset alone but not by both. The
RTL runs also started from zeros, so only the gate-level runs started from
a random state.

The run ``reset_min`` now adds the following. A minimum ``rst_n``,
``lite_rst_n`` and both together are each released just after a
``lite_clk`` edge, with a feature, a row beat and a register read presented
in the step of the release, and the bench checks that they are sampled in
the first cycle after it; each must be taken and give its result. After a
``lite_rst_n`` a register write is also presented at once and read back. A
CLEAR is cut by ``rst_n``, by ``lite_rst_n`` and by both, starting 0 to 11
``clk`` cycles after the request, and a counter read by both resets in the
same cycles. The run starts from random register and memory values
(``+verilator+rand+reset+2``, and ``make bench BENCH_START=N`` in the
simulator). The results are given in the following table.

=====================================  =====================================  ======
Case                                   Outcome                                Result
=====================================  =====================================  ======
first transfers after ``rst_n``        feature tracked, counter read taken    pass
first transfers after ``lite_rst_n``   ID read, STOP_THR written and read     pass
first transfers after both             feature tracked, ID read               pass
CLEAR cut by ``rst_n``, 12 cycles      counters 0                             pass
CLEAR cut by ``lite_rst_n``, 12        all three cleared or all kept; cut     pass
cycles                                 writes at 3 to 6 cycles still clear
CLEAR cut by both, 12 cycles           counters 0                             pass
counter read cut by both, 12 cycles    old value, reset value or no answer    pass
random start, Verilator seed 1         as from zeros                          pass
random start, simulator seeds 7, 11    as from zeros                          pass
=====================================  =====================================  ======

Each new check was seen to fail on a bad input, by hand, in the simulator: a
register read started one ``lite_clk`` cycle late fails the first-cycle
check (3 failures), a feature and row beat started one ``clk`` cycle late
fail it (2 failures), and an RTL copy whose result counter ignores CLEAR
fails the CLEAR check (``counters 0/3/0 after a CLEAR with lite_rst_n 3
cycles into it``). Verilator's random start was confirmed on a one-register
module, which read ``00000000`` without the option and a different value
for each seed with it.

The bench check passed at both levels with the new ``reset_min``
(``lk_tracker`` 16 of 16 items in 18 s, ``lk_lane`` 15 of 15 in 21 s). The
run now takes 0.8 s and 58,593 cycles in Verilator. Gate-level runs and
the four-state check were not rerun, since the RTL did not change.

7. Survivors 1, 106 and the lane's 11
-------------------------------------

The mutant draws were run again on this RTL with the twelve runs (``signoff
run --only mutants``, 810 s at the top and 376 s for the lane, four cores).
The draw is the same as before, since the RTL did not change, and so are the
figures and the survivors, as the following table shows.

==========  ===============  ===============  ====================================
Level       All, before      All, after       Control, before and after
==========  ===============  ===============  ====================================
lk_tracker  27 of 30 (90%)   27 of 30 (90%)   17 of 20 (85%), 2 set aside
lk_lane     27 of 30 (90%)   27 of 30 (90%)   17 of 20 (85%)
==========  ===============  ===============  ====================================

Survivors at the top are 1, 17, 28, 101, 106 and 114, and in the lane's draw
5, 6, 11, 90, 99 and 112. No new test kills 1, 106 or 11, for the reasons
below.

Survivor 1 (``'~win_first[j]'`` stuck at 1 in the window latency monitor)
drops, for lanes 1 to 3, the comparison with the lower lanes in a cycle in
which several first rows return. The specification, section 7.1, now states
the rule: the latencies are compared, a tie goes to the lower lane, and
WIN_LAT_MAX keeps the largest. A tie gives the same value whichever lane
wins, so the mutant shows only when two unequal latencies return in one
cycle, the lower lane's being the larger, and the register then takes their
bitwise OR. An internal probe outside the bench found two lanes' first rows
returning in one cycle once in ``edges`` (lane 1 at 11 cycles, lane 2 at 6,
below the maximum already recorded) and once in ``maxdisp`` (the lower lane
the younger, which the mutant leaves alone), and none in the other runs. A sweep of 31
dispatch offsets with two lanes busy (``lanes`` case) gave no reading that
the mutant changes. The ports give no hold on when a lane's first row
returns, and a contended latency has no bound (31 cycles in the workload
with its rows stored), so a bench at the ports cannot tell the OR of two
latencies from a real one. The survivor stays without a killing test.

Survivors 106 (``'!tpl_needed[candidate]'`` stuck at 1, in ``u_lane1``) and
the lane's 11 (``'tpl_start_slot == candidate'`` inverted) break the rule
that at most one window buffer waits for its slot's template. Without it
both window buffers can go to slots without templates, and a stall would
need both template buffers held by slots that wait for a window. That state
cannot last. A window buffer comes free only while a turn runs, because its
reuse count (72/P - 9 cycles) ends before the turn's 64/P tokens, so the
second grant happens while a fourth slot runs. If that turn is its slot's
first at the level, the slot frees its template buffer when the turn ends and
a waiting slot takes it at once; if not, that slot holds no template buffer
and one is already free. Either way a slot that holds a window gets its
template and runs. A lane-level simulation outside the bench, with random
dispatch and response delays of 1 to 140 cycles, gave the following.

==================  =====  ================================  ======
RTL                 Seeds  Both windows without templates    Stalls
==================  =====  ================================  ======
as written          90     never                             0
survivor 106        414    in 22 seeds, 1 to 6 cycles each   0
lane survivor 11    90     never                             0
==================  =====  ================================  ======

The top-level runs never reach the state (all four lanes probed in
``workload``, ``edges`` and ``wrap`` at ITER_LIMIT 1 to 8). The two mutants
change only the order and time of window requests in a state that the
block's own timing does not reach, and no result at the ports. They are
argued equivalent at the ports, not proved, and no directed case with a
lane watchdog was added, since no stimulus stalls a lane with them.

The coverage check on the twelve runs (``signoff run --only coverage``)
passed at both levels, as given in the following table against the whole
sign-off runs of C4 and L9, which had eleven runs.

==========  =============  ============  ================  ===============
Level       Lines, before  Lines, after  Branches, before  Branches, after
==========  =============  ============  ================  ===============
lk_tracker  98.37%         99.38%        97.06%            98.32%
lk_lane     98.86%         99.55%        98.31%            99.32%
==========  =============  ============  ================  ===============

8. Directed cases for survivors 1, 106 and the lane's 11
--------------------------------------------------------

A stimulus search looked for the states that these survivors need. A copy
of the bench with probes on the lane controls and on the latency monitor,
kept outside the repository, ran short jobs from a reset with every row
stored, each of 6 to 20 features on base row 64 of the ``regions`` pair at
random gaps, with ITER_LIMIT 1 to 8 in 4,200 jobs and 2 in the other 3,100,
and some features on the flat patch and so lost at their first solve. The probes flagged every cycle in which a mutant would
grant a window buffer other than the RTL does, and every cycle in which two
lanes' first rows return with the lower lane's latency the larger and their
bitwise OR above it. The counts over 7,300 jobs are given in the following
table.

=====================================  ====  =========================================
Event                                  Jobs  Where
=====================================  ====  =========================================
survivor 106 grants another slot       65    every lane, at least 17 jobs in lane 1
lane survivor 11 grants another slot   0     none
unequal first rows in one cycle        9     8 and 6 cycles in 6 jobs, 8 and 7, 9 and
                                             6, 19 and 6 in one each
=====================================  ====  =========================================

Section 7 found that the block's own timing never reaches the state of
survivor 106. The search shows that stimulus at the ports reaches it when
features arrive at irregular times, so that reading no longer holds. The
state stays harmless, for the reason given in section 7.

8.1 Survivor 106 and the lane's 11
..................................

One job that reaches survivor 106 in lane 1 became the case ``buffer_order``
(18 features on base row 64, ITER_LIMIT 2, each feature sent after its own
gap of 0 to 292 cycles, which the case generator writes into the case). The
run ``lanes`` ends with it, from a reset, after its rows are stored. In
cycle 61,032 of that run one window buffer of lane 1 is held by a slot that
waits for its template, the other comes free, and the first ready slot in
rotation also waits for its template, so the RTL passes it over and grants
the buffer to the next slot, which needs no new template. Survivor 106 grants
it to the waiting slot, and both window buffers of lane 1 are held by slots
without templates until, one cycle later, the template buffer freed by the
turn that ends in that cycle goes to one of them. The two runs are compared
in the following table.

==============================================  ==============  ==============
Figure of the case                              RTL             Survivor 106
==============================================  ==============  ==============
result values and order                         as the model    as the model
cycles with both window buffers of lane 1       0               1
held by slots without templates
time of the last result                         cycle 62,195    cycle 62,222
largest change in the time of one result        -               101 earlier
longest interval between two turns of lane 1    90 cycles       91 cycles
longest wait for the oldest result              1,135 cycles    1,135 cycles
==============================================  ==============  ==============

The survivor changes only the order in which lane 1 serves its slots, which
moves results in time by up to 101 cycles, within every bound of the
specification. No check at the ports can fail on it, and it stays a survivor.

A lane watchdog now runs during the case. With every row stored, the oldest
outstanding feature is running in some lane, which retires an iteration every
64 cycles at P = 1 (LK Tracker Specification, section 7.2) and serves its
four slots in rotation. Its three levels then end within 12 x ITER_LIMIT
iteration intervals, and four more cover its dispatch, first rows, last
solve and the reorder buffer. The bench fails when no result comes for
(12 x ITER_LIMIT + 4) x 64 cycles, 1,792 at ITER_LIMIT 2, while features are
outstanding, counted from the later of the last result and the acceptance of
the oldest outstanding feature. The RTL and survivor 106 wait at most 1,135. The check was seen
to fail on a copy of the RTL in which lane 1 never frees a template buffer,
with ``lane watchdog: no result for 1793 cycles with 12 features outstanding
and every row stored``.

Lane survivor 11 decides differently only in a cycle in which a template
request starts while a window buffer is free and the other is held by a slot
without its template. A window buffer comes free in the last cycle of a turn
and the template buffer that the turn frees can be granted one cycle later,
so the free window buffer must stay unclaimed for that cycle with only
template-less slots ready. No job of the search reached it, and no case was
made for it. The reading of section 7 stands for both survivors, argued
equivalent at the ports and not proved.

8.2 Survivor 1
..............

One job of the search was rerun with a CLEAR 18 cycles before lanes 1 and 3
returned first rows in one cycle at 8 and 6 cycles, and WIN_LAT_MAX was read
10 cycles after them. The RTL read 8 and survivor 1 read 14. The bench cannot
tell these apart. The latency runs from the lane's request register to its
input register, and neither is seen at a port, so the bench has no
measurement of its own. The specification bounds only the uncontended
latency (6 cycles, bound 8), while two unequal latencies in one cycle need
contention, for which it gives no bound. A check against the figure that
the RTL gave would not come from the specification, so no case was added.
In the Verilator runs of the bench the first rows of two lanes meet 12
times in ``maxdisp``, 6 times in ``backpressure`` and once in ``lanes``, each
time at equal latencies or with the higher lane the larger (6 and 7 cycles
in ``lanes``), which survivor 1 leaves alone. They never meet in ``edges``,
against the probe of section 7, which was not kept and could not be
repeated, so its reading of ``edges`` is withdrawn.

8.3 Runs
........

The sign-off checks were rerun with the new case (``signoff run --only
bench,coverage`` and ``--only mutants``, four cores), as given in the
following table.

==========  ========  ==============================================  ======
Level       Check     Result                                          Time
==========  ========  ==============================================  ======
lk_tracker  bench     16 of 16 items pass                             50 s
lk_lane     bench     15 of 15 items pass                             48 s
lk_tracker  coverage  lines 99.38%, branches 98.32%                   53 s
lk_lane     coverage  lines 99.55%, branches 99.32%                   53 s
lk_tracker  mutants   27 of 30 (90%), control 17 of 20 (85%), 2 set   908 s
                      aside
lk_lane     mutants   27 of 30 (90%), control 17 of 20 (85%)          406 s
==========  ========  ==============================================  ======

The draws and their survivors are those of section 7, since the RTL did not
change, and the coverage is as before. The bench figures are unchanged
(``bench_track_cycles=49260``, window latency 7, row write latency 4). The
run ``lanes`` now takes 0.9 s and 62,257 cycles, and the twelve runs take
19 s together in Verilator. The simulator passes the run ``lanes`` too
(``make bench BENCH_RUNS=lanes``, 2 s), with a longest wait of 1,134 cycles
for the oldest result. The probes ran in Verilator only, so whether the simulator's run
reaches the state of survivor 106 was not checked.

8.4 Survivor 1 at the lane ports
................................

A monitor at the lane ports was tried as a check on WIN_LAT_MAX. It opens a
request in the cycle in which a lane's ``win_req_valid`` is 1 and closes it in
the cycle in which row 0 of that request is at the lane's ``win_rsp_*``
inputs, taking a lane's requests in order and comparing their slots. The
latency is the difference plus one, which counts from the lane's request
register to its input register as the LK Tracker Specification, section 7.1,
does. The monitor keeps the largest latency by the rule of that section,
restarts at a clear from the latencies closed in its cycle, and drops every
open request while the core reset is asserted. A copy of the bench with the
monitor, kept outside the repository, compared it with the register in every
cycle. The copy took the cycle of each clear and of the reset from the
design's own signals, because the ports give only a window of cycles for a
clear. The results are given in the following table.

==========================================================  ===========  ===========
Figure                                                      Twelve runs  Search
==========================================================  ===========  ===========
first rows closed                                           9,536        219,776
cycles in which monitor and register differ                 0            0
rows of a request that came before its row 0                0            not counted
cycles with two unequal first rows, lower lane the larger   0            6, in 5 jobs
==========================================================  ===========  ===========

The search ran 4,800 jobs of the 18 features of ``buffer_order`` in
Verilator, each from a reset with every row stored and the first 6 to 18 of
them at random gaps. One of its jobs reproduces the state of survivor 1 from a reset. With the first 15
features at gaps of 1, 59, 18, 1, 270, 32, 3, 47, 10, 2, 3, 3, 0, 3 and 23
cycles and a CLEAR 700 cycles after the first gap starts, the clear lands 303
cycles before lanes 0 and 2 return first rows in one cycle at 8 and 6
cycles, with no latency above 7 in between. WIN_LAT_MAX then reads 8 on the
RTL and 14 on a copy of the RTL with survivor 1, and the monitor flags the
copy in the cycle of the two rows.

The monitor is not part of the bench, for two reasons. The sign-off
command's design check fails a bench that refers to anything inside
``dut``, and a copy of the repository with the monitor in the bench failed
its ``bench/inside`` item at all 25 of the monitor's references. The mutant
check simulates each mutant on a flattened copy of the design in which the
lanes are not instances and the nets carry generated names, so no lane port
can be named there, from the design's bench or from an extra bench. Built by
the mutant check's own command, the bench with the monitor stopped with 25
errors such as ``Can't find definition of 'u_lane0' in dotted
scope/variable: 'lk_tracker_tb.dut.u_lane0'``. A lane kept whole in the
mutant check would keep its ports, but it would also take the lane's logic
out of the top's draw, so the draw was left as it is. Without the monitor the
bench has no measurement of its own to compare the register with, as
section 8.2 found, so the case was not added and survivor 1 stays without a
killing test.

The mutant draw on this RTL (``signoff run --only mutants``, four cores)
gave the figures of section 8.3 again in 972 s, 27 of 30 (90%) and in
control 17 of 20 (85%) with 2 set aside, with survivors 1, 17, 28, 101, 106
and 114. No file of the design or the bench changed, so the bench, coverage
and gate-level checks were not rerun.

9. Release 1.1 registers
------------------------

Release 1.1 (RTL of commit 8cfb69b) changes ID to 0x4C4B5402 and adds
STATUS[3], rejected seen, as the LK Tracker Interface, section 6, gives. The
sign-off command allows twelve bench runs and the bench already had twelve,
so the new cases went into existing runs, mostly ``lite``. The model holds
only the setting registers, not ID or STATUS, so it did not change, and its
tests pass (``python3 -m unittest discover -s model``, 10 tests in 6 s).

9.1 New cases
.............

Every check of ID in the runs ``core_reset``, ``lite`` and ``reset_min`` now
expects 0x4C4B5402. The checks of STATUS[3] are given in the following
table. Each is written from the interface's rule, under which the flag is 1
exactly when LOST_COUNT has counted a result of status 3 since the last
CLEAR or ``rst_n``.

=======================================  =============  ===============================================
Case                                     Run            Check
=======================================  =============  ===============================================
every STATUS read                        all            1 if a result of status 3 left after the last
                                                        clear's window of cycles, 0 if none left since
                                                        its start
every CLEAR among events                 ``lite``       one clear cycle explains the three counters
                                                        and the flag together
lost results alone after a CLEAR         ``lite``       flag 0 with LOST_COUNT above 0, in both jobs
a rejected result and a later one        ``lite``       flag 1, held through the later result
sweep of 24 steps across a CLEAR         ``lite``       flag equal to LOST_COUNT at every step, cleared
                                                        steps first, counted steps after
200 cycles, then ``lite_rst_n`` alone    ``lite``       flag and LOST_COUNT kept
CLEAR with no event                      ``lite``       flag and LOST_COUNT 0
``rst_n`` after a rejected result        ``lite``       flag and LOST_COUNT 0
CLEAR cut by a reset, 12 delays each     ``reset_min``  flag cleared with the counters or kept with them
=======================================  =============  ===============================================

In each step of the sweep one rejected result waits on ``m_res`` while a
CLEAR write starts at a ``lite_clk`` edge, and ``m_res_tready`` is raised
for one edge, one ``clk`` cycle later in each step. Steps 1 to 3 hand the
result out before the clear and read LOST_COUNT 0. Step 4 is the first that
LOST_COUNT counts, so its event falls in the clear's own cycle, and in step
5 the clear comes one cycle before the event. The flag read 0 in steps 1 to
3 and 1 from step 4 on. The bench requires at least one cleared step and
two counted steps, so the sweep cannot pass without crossing the clear.

9.2 Bad inputs
..............

Each new check was seen to fail on a scratch edit of the RTL, built by the
bench check's own Verilator command and reverted before the next. The edits
and the first failures are given in the following table. No edit was
committed.

=====================================  ==========================================================
Scratch edit                           First failure
=====================================  ==========================================================
flag set from the ``m_res`` handshake  ``lite``: STATUS 00000002 with LOST_COUNT 1, rejected
itself, a cycle before LOST_COUNT      result handed out 4 cycles after the CLEAR started (step 4,
                                       the event in the clear's cycle)
ID 0x4C4B5401                          ``lite``, ``reset_min`` and ``core_reset``: ID reads
                                       4c4b5401, expected 4c4b5402
flag not held (set by the event        ``lite``: rejected seen is 0 after 1 rejected result since
alone)                                 the clear; ``reset_min`` after 3
flag cleared by CLEAR whatever the     ``lite``: as the handshake edit, at step 4
event in its cycle
flag set by results of status 1 and 2  ``lite``: rejected seen with no rejected result since the
                                       clear
flag without a reset                   ``lite`` after ``rst_n``; ``reset_min`` after both resets
                                       in a write
=====================================  ==========================================================

Before the bench was changed, the bench check on the new RTL failed in the
three runs that read ID (``signoff run --only lock,design,bench``, 13 of 16
items, 34 s), with ``ID in core reset (000) reads 4c4b5402, expected
4c4b5401``.

9.3 Survivor 1
..............

Section 8.4 found a job in which WIN_LAT_MAX reads 8 on the RTL and 14 on
survivor 1. A directed case would need a bound on the contended window
latency below 14. The LK Tracker Specification, section 7.1, now derives the
bound from the arbiter. With every row stored, row 0 of a lane's second
request can follow nine rows of its first and ten template rows, and the
lane is granted at least once in four cycles, so the latency is at most 85
cycles. While rows stream, a start lane held off by a write keeps its turn,
and no bound is given. The bench's own runs already exceed 14. A probe of the
latency monitor, outside the bench, saw contended first rows of up to 36
cycles (``reset_min``) with no row write in the wait. No bound below 14
holds, so the job was not made a case, and survivor 1 stays on the pending
list.

9.4 Runs
........

The sign-off checks on the final bench (commit 0f26e28) are given in the
following table, each run with four cores. ``lock`` is not applicable in
this clone, which has no lock folder beside it.

===============================  ===================================================  ======
Check                            Result                                               Time
===============================  ===================================================  ======
lock, design, bench              SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16     38 s
coverage                         lines 99.378%, branches 98.322%                      74 s
mutants                          27 of 30 (90%), control 17 of 20 (85%), 2 set aside  963 s
===============================  ===================================================  ======

The survivors are 1, 17, 28, 101, 106 and 114, as before, and the same draw
on the bench of commit 817c7b1 gave the same figures in 927 s. No mutant of
the draw lies in the new logic, so none of the flag, its event, the ID
constant or the STATUS[3] read was drawn or caught by the command. The two
drawn in ``lk_regs`` and ``lk_reorder`` (16, the level-2 margin, and 10, the
head sequence number) are caught, as before. The edits of section 9.2 stand
in for mutants of the new logic, and each is caught.

A second draw (``--seed 2``, for review only) gave 22 of 30 (73%) in the
general draw, below the bar of 85%, and 18 of 20 (90%) in control, with
survivors 2, 6, 7, 8, 19, 21, 28 and 30 (general) and 101 and 102
(control). None of them lies in the new logic, and none was answered, so
that draw shows weaknesses of the bench that the default draw does not
list. They are in the scheduler's band pair, head load and last pair, the
row writer's command row and channel age, a request station's address bit,
a lane's slot memory word and its test for a window buffer held without a
template, and the solver's limit axis and tail step.

The bench figures are unchanged (``bench_track_cycles=49260``, window
latency 7, row write latency 4). The run times of the twelve runs are given
in the following table, as Verilator's wall time inside the bench check,
where four runs share the machine, and alone on one thread on the bench of
commit 817c7b1.

====================  =============  ========
Run                   Bench check    Alone
====================  =============  ========
``workload``          2.24 s         1.91 s
``latency``           0.36 s         0.27 s
``lanes``             1.05 s         1.14 s
``backpressure``      4.73 s         2.27 s
``edges``             2.30 s         1.39 s
``maxdisp``           1.49 s         2.14 s
``lost``              1.77 s         1.14 s
``mixed``             3.49 s         3.09 s
``core_reset``        2.32 s         2.16 s
``lite``              3.04 s         2.99 s
``reset_min``         1.00 s         0.93 s
``pair_rules``        1.01 s         0.83 s
total                 24.8 s         20.3 s
====================  =============  ========

All twelve stay under 40 s together. In the simulator the sweep first
failed (``rejected result not handed out at edge 157160``), because the
ready edge was set in the same step as the ready process read it. It is now
set in the ``lite_clk`` edge's own step, and the twelve runs pass in the
simulator in 28 s (``make bench``).

9.5 Not run
...........

Gate-level simulation, the four-state check, the scan flush and the lane's
mutant draw were not run, and equivalence and layout were not touched. The
lane's RTL did not change. The survivors of the second draw were not
answered, and the flag's hold across ``lite_rst_n`` is checked for one
pulse only. The reset counts of the LK Tracker Specification,
section 2.2, are release 1.0's and were not retaken on a netlist of release
1.1.
