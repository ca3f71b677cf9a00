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
