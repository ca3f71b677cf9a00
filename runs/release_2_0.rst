.. ---------------------------------------------------------------------------
.. release_2_0.rst : power recovery of release 2.0 on a new base
.. ---------------------------------------------------------------------------

Release 2.0: power recovery by clock gating on a new base
=========================================================

Release 1.2 dissipates 110.8 mW on the workload at the typical corner, and
82% of it is clock at the registers and in the tree (power record, sections
1 to 3). Release 2.0 lays out both levels again from the RTL, with release
1.1's change folded in and clock gates inferred by synthesis. Its function,
ports, registers and ID (0x4C4B5402) are release 1.1's, and the testbench
and its cases are release 1.1's, unchanged. Runs Z1 to Z12 are listed in
the run table. Every run is at eight threads.

1. Base
-------

Release 1.1's patch is folded into ``rtl/`` and ``tb/``, and the bench
equals the locked testbench of release 1.1. The ECO stages, change lists,
patch and sign-off configurations of the 1.x base left make and CI, since
they apply only to that base. The ECO stage, the change-list generators
with their refusals and the lane ECO trial stay, the trial's load line
rewritten for the new lane netlist. The two planted faults of release 1.1's
logic now patch ``rtl/lk_regs.sv`` and stand in the top's configuration.

2. Clock gating by synthesis
----------------------------

Synthesis infers a latch-based gate (``sg13g2_slgcp_1``) for each group of
registers that holds through its enable multiplexer, with a least group
width of 4 bits and at most 8 registers behind a gate. The floorplan stage
joins each inferred gate's test enable to ``test_mode`` before the scan
flops are swapped in (176 gates in the lane, 392 at the top).

The first top synthesis gated 36 bits, all of them keeping their
multiplexer. Every reset of the top passes a copy's ``test_mode`` bypass,
and synthesis keeps the multiplexer of any register whose clear it cannot
time. The top's synthesis now reads its functional constraints with
``scan_en`` and ``test_mode`` timed like the other scan inputs
(``constraints/lk_tracker_synthesis.sdc``), which layout and sign-off never
read, and gates 2,707 bits with 392 gates.

The least width was set from lane trials (runs Z1 to Z3), each through
layout and the sign-off command's power check, as given in the following
table. A greatest width of 16 or 64 gave the same netlist as 8.

=====  ===============  ===========  ==========  ============
Run    Least width      Gates        Bits        Lane power
=====  ===============  ===========  ==========  ============
Z1     4                150          1,105       10.763 mW
Z2     2                158          1,125       10.753 mW
Z3     1                162          1,137       11.062 mW
=====  ===============  ===========  ==========  ============

The top's registers whose enable comes from a lane output pin keep their
multiplexer. A trial synthesis of the result stations with their data
register enabled from the lane's ``res_valid`` gated none of its 240 bits,
and the same registers enabled from the station's own ``bus_res_valid``
register gained 33 gates for 248 bits, so synthesis takes an enable from a
lane pin as too late for a gate. That trial was not kept, since an enable
delayed by a register loads its group a cycle late.

3. RTL change in the lane
-------------------------

Run Z1 left the lane at 10.76 mW, over its 10.5 mW target, with 731
registers that load every cycle taking 3.9 mW. The lane's response
registers (``win_rsp_slot_q``, ``win_rsp_row_q``, ``win_rsp_data_q`` and
the three ``tpl_rsp_*_q``, 203 bits) copy the return tier's station, which
loads its slot, row and data only in the cycle that raises
``win_rsp_valid`` or ``tpl_rsp_valid``. When neither valid is set, the pins
hold the value that the registers already took, so loading only in a valid
cycle keeps every register's value in every cycle. Synthesis then gates
them, and the lane holds 176 gates for 1,308 bits.

The command's mutant draw of the changed RTL was run before the change was
kept. It caught 27 of 30 (90%, bar 85%) and 17 of 20 control mutants (85%,
bar 70%), with the same six survivors as release 1.2's draw (the last now
numbered 113), and a fifth control mutant proved equivalent. The lane's
power fell to 9.92 mW (run Z6).

A like change at the top's result stations, loading ``result_data`` in its
valid cycle and the cycle after, was tried and not kept, since synthesis
did not gate it (section 2).

4. Clock tree
-------------

An inferred gate drives at most 8 registers, the kit's fanout limit, so the
tree builder adds no tree below it, and the placer puts the gate beside its
registers. The wrapper gates of the RTL keep their subtrees below them.
Leaf clusters stay at 8 sinks. Two lane trials drove every leaf cluster
with the smallest buffers, and gave 10.755 mW (buf_2 only, run Z4) and
11.074 mW (buf_2 and buf_4, run Z5) against 10.763 mW, so the builder keeps
its own sizing.

The free-running tree of each level, with the register clock arrivals at
the slow corner from the sign-off command's timing, is given in the
following table, from the power record's reading of both releases.

===============================  ==================  ==================
Figure                           Release 1.2         Release 2.0
===============================  ==================  ==================
Lane, free-running tree          341 buffers,        142 buffers,
                                 3.320 mW            2.134 mW
Lane, sinks on it                1,969               837
Lane, gates and gated registers  46, 2,956           222, 4,264
Top, free-running tree           1,141 buffers,      830 buffers,
                                 13.143 mW           9.812 mW
Top, sinks on it                 5,084               2,768
Top, gates and gated registers   16, 1,024           408, 3,731
Top ``clk`` register arrivals    2.647 to 2.870 ns   2.493 to 2.805 ns
Lanes' register means against    -0.004 to +0.091    +0.004 to +0.129
the top's, flat, slow            ns (Y2)             ns (Z9)
The same, fast                   +0.010 to +0.053    +0.017 to +0.091
                                 ns (Y2)             ns (Z9)
SRAM clock lead, flat, slow      +0.152 to +0.392    -0.046 to +0.397
                                 ns (Y2)             ns (Z9)
Port registers' spread about     0.053 ns, 458       0.113 ns, 398
their mean, ``clk``, slow        registers (Y2)      registers (Z9)
===============================  ==================  ==================

The lanes' register means stay within 0.15 ns of the top's at both
corners, and the bank SRAM clocks within their bound of 0.5 ns. One SRAM's
clock now comes 0.046 ns after its output registers' (a lead of -0.046 ns
against the plan's 0.25 ns), which the read path's setup at sign-off
covers; the project's check bounds the lead from above only. The register
arrivals of the top come from the command's timing, whose spread is
narrower than flat timing's (2.532 to 3.049 ns flat on Y2), and the port
registers' spread is the command's, against its bound of 0.5 ns.

5. Top layout
-------------

With the gated netlist the return tiers' select logic packed into the pin
channels of the p1 and p2 bank pairs, and the trial global route overflowed
by 25,458, 21,249 of it in the current-frame column (3,395 on release 1.0).
The detailed route stood at 61,475 violations after four passes and was
stopped. The placement now keeps the middle of each pair's pin channel,
between the rows of the SRAM output registers, free by a soft blockage.
The trial global route then overflows by 9,864, 1,724 of it in that column,
and the detailed route converges.

The placement's trial global route on the final netlist overflows by
10,641 (run Z9), 6,848 of it upright in the spine and 1,625 in the
current-frame column, against 10,301 on release 1.0, and the detailed
route ends with no violation. The first complete top (run Z8) passed its
whole sign-off run, but its least setup at sign-off was +0.018 ns, on a
scan input through ``u_lane0`` in functional mode, and its hand-off views
read -0.206 ns, with top-side hold shares at ``u_lane2``'s inputs 0.053 ns
short. The flow's repair rounds on the routed wires read the nominal
extraction while sign-off reads the slow corner at 1.12 times the
capacitance, so those rounds now read the extraction at the sign-off
corners, and they repair hold at the lanes' clock pins 0.08 ns past the
clock's uncertainty, for the share that the lanes' budgets leave the top.
Run Z9 is the result.

6. Sign-off
-----------

The whole sign-off runs of both levels, with the power goals in their
configurations, are given in the following table.

=========================  ================================  ================================
Figure                     Lane (run Z6)                     Top (run Z9)
=========================  ================================  ================================
Verdict                    SIGNOFF PASS, 30 checks           SIGNOFF PASS, 32 checks
Workload power             9.919 mW (goal 10.5 mW)           73.95 mW (goal 75 mW)
Setup, slow corner         +0.220 ns                         +0.130 ns
Hold, fast corner          +0.110 ns                         +0.110 ns
IR drop                    VDD 0.021%, VSS 0.020%            VDD 0.66%, VSS 0.22%
Synthesized cells          19,543                            29,255
Mutants, all / control     90% / 85%                         90% / 90%
=========================  ================================  ================================

The earlier top of run Z8 also passed its whole run (32 checks, 73.92 mW),
with +0.018 ns of setup and +0.110 ns of hold.

Beside the command's runs, the project's checks were run on the build of
runs Z6 and Z9: equivalence of both levels' final netlists with the RTL
under synthesis's hints (lane 16 s, top 9 s, both exit 0), the scan flush
of every chain with every gate's functional enable held at 0 (222 gates in
the lane, 1,296 with the lanes at the top) and the lanes' reset watched in
shift, four-state reset, the model check (24 of 24), flat timing (VZ9) and
bus figures, the floorplan and spare checks, the routed-level exit rules
and the lane's ECO trial. ``make lane-boundary`` on the hand-off views
(BZ9) fails in three sessions, which the pending list gives: the flat setup
misses by 0.035 ns at ``s_rows_tuser[0]`` and 0.002 ns at
``s_rows_tdata[5]``, whose capture registers sit on the earliest leaves
(2.52 ns against the budget's reference of 2.955 ns), and the top's hold
share is 0.031 ns short at ``u_lane2``'s ``win_rsp_data[93:88]`` and
0.022 ns at ``u_lane3``'s ``scan_out[2:0]`` in shift. The sessions with the
lanes by their timing models pass. Three attempts were made: repair on the
sign-off corners' extraction and the hold margin of 0.08 ns at the lanes'
clock pins, both kept (run Z9), and a trial from Z9's clock tree with that
margin raised to 0.13 ns, whose second repair round added 225 hold buffers,
rerouted 2,382 nets around an overflow of 8,777 near the p2 pin channel's
mouth and stopped on 17,443 routing violations, which the extraction
refused (not kept). Delaying the clock of the row-stream capture registers
was not tried. Section 8 closes these misses.

The release bars (``signoff run --release``) pass on the build of runs Z6
and Z9 at commit 1db3e15: the lane with 31 checks in 12 minutes and the top
with 33 checks in 16 minutes, every figure within the record. A dry run of
the continuous checks on a clean clone of commit 2be6363, with an empty
HOME, passed 24 steps and failed none in 34 minutes, beside other runs,
and its final DEFs of both levels equal those of runs Z6 and Z9.

One ``make signoff`` on a clean checkout of commit 1db3e15, outside the
project folder and with an empty HOME, ended with exit 0 in 78 minutes,
beside a second dry run of the continuous checks (24 passed, 0 failed, 37
minutes, on commit 7df5048). It rebuilt both levels with final DEFs equal
to those of runs Z6 and Z9, passed every project step, with the lane
boundary's three sessions reported as listed, and gave SIGNOFF PASS on the
lane (30 checks) and the top (32 checks) with the same power, setup and
hold. Its lock check was not applicable outside the project folder.

7. Release 1.2 against release 2.0
----------------------------------

The power of each level by part is given in the following table, in mW
with the number of cells, from the sign-off command's instance tables read
by the power record's script (lane runs S4 and Z6, tops Y2 and Z9). The
top's column holds its own cells.

===================================  ==============  ==============  ==============  ==============
Part                                 Lane 1.2        Lane 2.0        Top 1.2         Top 2.0
===================================  ==============  ==============  ==============  ==============
Enable registers, free-running       1,189, 5.745    86, 0.383       3,794, 18.779   1,090, 5.106
Registers loading every cycle        733, 3.938      528, 2.949      1,246, 6.975    1,243, 6.945
Registers behind a gate              2,956, 0.467    4,264, 1.609    1,024, 0.495    3,731, 2.265
Clock gates                          46, 0.088       222, 0.499      16, 0.040       408, 0.959
Clock tree buffers                   887, 3.335      975, 2.335      1,450, 13.315   2,229, 10.714
SRAMs                                0.779           0.780           3.420           3.428
Logic, other buffers, hold muxes     1.510           1.364           4.307           4.858
Total                                15.863          9.919           47.331          34.276
Block, lanes at their own power                                      110.783         73.951
===================================  ==============  ==============  ==============  ==============

The power by unit is given in the following table, in mW. The top's last
row holds its shared tree, the reset flops and the lanes' clock delay
buffers.

=====================  ========  ========  =====================  ========  ========
Lane unit              1.2       2.0       Top unit               1.2       2.0
=====================  ========  ========  =====================  ========  ========
``lk_grad``            3.051     1.829     ``lk_read_sched``      8.366     6.458
``lk_lane`` own        2.948     2.006     ``lk_scheduler``       7.705     2.926
``lk_solve``           2.707     0.784     ``lk_return``          6.011     3.537
``lk_win_fetch``       1.945     0.961     ``lk_reorder``         4.923     3.575
``lk_mismatch``        1.825     1.456     ``lk_row_in``          3.366     2.213
``u_slot_mem`` SRAM    0.790     0.791     ``lk_row_writer``      2.645     2.147
``lk_lane_ctrl``       0.753     0.350     ``lk_regs``            2.355     1.796
``lk_warp``            0.728     0.769     ``lk_bank_pair``       5.225     5.347
``lk_tpl_fetch``       0.596     0.487     ``lk_lane_station``    2.749     1.763
Shared tree            0.517     0.484     Shared tree and other  3.986     4.514
=====================  ========  ========  =====================  ========  ========

The power record estimated 11.00 mW for a lane and 73.21 mW for the block
with every group of four bits or more gated, before the layout; the
layouts gave 10.76 mW for a lane without the RTL change (run Z1) and 9.92
mW with it, and 73.95 mW for the block.

The least setup and hold of each level in each mode and corner, from the
sign-off command's timing (releases 1.2: lane S4 and top Y2; 2.0: Z6 and
Z9), are given in the following table. Output checks are included.

=====  =====  ======  ==============  ==============  ==============  ==============
Level  Mode   Corner  Setup 1.2       Setup 2.0       Hold 1.2        Hold 2.0
=====  =====  ======  ==============  ==============  ==============  ==============
Lane   func   slow    +0.283 ns       +0.220 ns       +0.362 ns       +0.330 ns
Lane   func   typ     +0.544 ns       +0.510 ns       +0.198 ns       +0.190 ns
Lane   func   fast    +0.697 ns       +0.676 ns       +0.106 ns       +0.110 ns
Lane   shift  slow    +8.508 ns       +8.642 ns       +0.362 ns       +0.330 ns
Lane   shift  typ     +9.074 ns       +9.156 ns       +0.198 ns       +0.190 ns
Lane   shift  fast    +9.404 ns       +9.463 ns       +0.106 ns       +0.110 ns
Top    func   slow    +0.361 ns       +0.130 ns       +0.326 ns       +0.330 ns
Top    func   typ     +1.180 ns       +0.980 ns       +0.188 ns       +0.191 ns
Top    func   fast    +1.598 ns       +1.456 ns       +0.109 ns       +0.110 ns
Top    shift  slow    +26.652 ns      +26.478 ns      +0.326 ns       +0.330 ns
Top    shift  typ     +27.654 ns      +27.609 ns      +0.188 ns       +0.191 ns
Top    shift  fast    +28.261 ns      +28.249 ns      +0.109 ns       +0.110 ns
=====  =====  ======  ==============  ==============  ==============  ==============

The top's least functional setup fell from +0.361 to +0.130 ns, on the
scan input through ``u_lane0``, and the hold stays at +0.110 ns. The IR
drop of the top rose from VDD 0.44% to 0.66% (VSS 0.20% to 0.22%), at the
west edge's input buffers, within its 2%. The trial global route's
overflow is 10,641 against 10,301 on release 1.0, and the least top-side
hold share at a lane pin is -0.031 ns (BZ9) against +0.016 ns (BY2).


8. Flat checks at the corners' extraction and the top's cell changes
--------------------------------------------------------------------

``make flat-timing`` and ``make bus-figures`` read the nominal extraction
at both corners, while sign-off, the hand-off views and ``make
lane-boundary`` read the slow corner at 1.12 times the extracted
capacitance and the fast corner at 0.88 times. Both targets now read the
hand-off views' SPEF of each corner. A failing session of any of the three
targets stands only where the pending list gives each of its misses with a
slack no worse than measured, and a session that does not reach its
verdict fails. The lane's sign-off configuration held every lane port to
its catch-all budget, which stood first, and now gives each named group
ahead of it (run Z10: SIGNOFF PASS with 30 checks and the figures of run
Z6; its constraint check fails on a copy that asks 6.796 ns of the request
level, where the constraints give 6.696 ns).

On run Z9's layout the corners' reading gave a flat setup of -0.035 ns,
against +0.035 ns on the nominal one, at ``s_rows_tuser[0]`` and
``s_rows_tdata[5]``, with the lane boundary's hold misses of run BZ9. The
row-stream inputs count from the mean clock arrival of every register, the
lanes' included (2.955 ns at the slow corner, flat), while the top's own
timing with the lanes' models counts from the top's registers alone, so the
top's repair saw these paths with more slack. Their input buffers
(``sg13g2_buf_2`` and ``_4``) drive 0.29 to 0.39 pF of wire to the input
station, and the path from ``s_rows_tuser[0]`` to the row writer has no
larger cells to give. The top-side hold shares are not seen by the top's
repair either, since the lanes' models do not split the budget.

A stage after the top's route (``flow/lk_tracker/timing_eco.tcl``)
applies a change list (``eco/lk_tracker_timing.changes``) to the routed
database: it inserts and resizes cells with every other cell locked,
legalizes the changed ones, and routes their nets again. The first list
(run Z11) resized the buffer of ``s_rows_tdata[5]``, clocked the capture
register of ``s_rows_tuser[0]`` through a buffer of its own, and put a
delay cell before each of the thirteen ``u_lane2`` pins and behind each of
the four ``u_lane3`` scan outputs that missed. Every listed miss closed,
but the flat reading's reference pin moved from 2.955 to 2.973 ns, since the
mean falls between the top's registers and the lanes', where few pins lie,
and ``s_rows_tvalid`` then missed by 0.011 ns. The list of run Z12 also
enlarges the ten other input buffers on the row-stream paths with the
least slack and clocks the second register behind the decode of
``s_rows_tuser[0]`` through a buffer of its own: 30 cells changed, 73 nets
routed again in 33 s, with no router marker, antenna or open net. Flat
timing at the corners then passes every session, and so do the lane
boundary and the bus figures.

The figures before and after the cell changes are given in the following
table, from the sign-off command's runs (Z9, Z12) and the project's flat
targets on the hand-off views at the corners' extraction.

=========================================  ==================  ==================
Figure                                     Z9                  Z12
=========================================  ==================  ==================
Flat setup, func, slow                     -0.035 ns           +0.047 ns
Flat hold, fast, both modes                +0.078 ns           +0.075 ns
Gate enables, flat setup / fast hold       +0.126 / +0.240 ns  +0.116 / +0.240 ns
Least top-side hold share at a lane pin    -0.031 ns           +0.004 ns
Least lane-side share                      +0.089 ns           +0.089 ns
Row-stream bus setup                       -0.035 ns           +0.047 ns
Sign-off setup, slow / hold, fast          +0.130 / +0.110 ns  +0.206 / +0.110 ns
Workload power, block                      73.951 mW           73.961 mW
IR drop, VDD / VSS                         0.66% / 0.22%       0.61% / 0.19%
Standard-cell area (sign-off command)      794,680 um2         795,070 um2
=========================================  ==================  ==================

The project's checks on the build of runs Z10 and Z12 pass: equivalence
of the top's final netlist with the RTL under synthesis's hints (8 s, exit
0), the scan flush with 1,296 gates held and the lanes' reset watched, the
routed-level exit rules and floorplan checks, and the model check (24 of
24). The release bars pass on the same build, the lane with 31 checks in 19
minutes and the top with 33 checks in 27 minutes, beside other runs. One
``make signoff`` on a clean checkout of commit f760e5a, outside the project
folder with an empty HOME, ended with exit 0 in 69 minutes: it rebuilt both
levels with final DEFs and views equal to those of runs Z6 and Z12, passed
every project step, and gave SIGNOFF PASS on the lane (30 checks) and the
top (32 checks) with the same power, setup and hold; its lock check was not
applicable outside the project folder. A dry run of the continuous checks
on a clean clone of commit 2a0086c, with an empty HOME, passed 25 steps and
failed none in 31 minutes beside it, with the same final DEFs.

9. Not run or open
------------------

The following stay open or were not run.

- The trial global route's overflow, 10,641 (section 5).
- The surviving mutants, five at the top and six in the lane, as in the
  pending list.
- Top registers whose enable comes from a lane output pin stay ungated
  (386 in ``lk_read_sched``), and 1,090 registers that hold through
  feedback stay on a free-running clock at the top, 5.11 mW by the power
  record's reading.
- One bank SRAM's clock comes 0.079 ns after its output registers' at the
  slow corner's extraction (0.046 ns on the nominal one).
- Density fill and crosstalk were not run, and the IR drop is static with
  ideal supplies.

