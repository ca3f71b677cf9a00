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
