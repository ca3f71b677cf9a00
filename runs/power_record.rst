.. ---------------------------------------------------------------------------
.. power_record.rst : release 1.2 power by part, unit and clock
.. ---------------------------------------------------------------------------

Release 1.2 power record
========================

Release 1.2 dissipates 110.78 mW on the workload at the typical corner
(typ_1p20V_25C), 47.33 mW in the top's own cells and 15.86 mW in each lane.
Every figure in this record comes from the sign-off command's power instance
tables of release 1.2, from a clean-checkout build of the release whose
layouts are identical to those of project commit e8997fa, read with the
final netlists and the workload's activity by ``scripts/power_record.py``.
The power table carries each lane as a row of 0 W, and the script adds each
lane at its own run's power, which gives the recorded 110.78 mW to within
0.001 mW.

1. Power by part and by unit
----------------------------

A register is classed by its clock pin and its D input. A register whose
clock pin is reached from a clock port only through buffers and inverters is
on a free-running clock. It has a load enable when the logic between its own
Q and its D returns Q under some value of the other inputs. This is decided
on the netlist, up to eight cells deep, by evaluating D on every value of
those inputs (after buffers and inverters) with Q at 0 and at 1. Synthesis
maps most hold multiplexers into a22oi and inverter pairs, and only 41
sg13g2_mux2 cells exist in the lane, so a search for a mux2 on its own Q
would miss most of them. The hold multiplexer is the set of cells on the Q
to D path that feed no other load. A register is behind a clock gate when
its clock pin net comes from a sg13g2_slgcp_1 or sg13g2_lgcp_1 GCLK output,
possibly through buffers. Clock tree buffers are the buffers and inverters
between a clock port and the register, gate and macro clock pins, including
those below a gate. Spare flops, whose clock pin is tied, are counted with
the logic.

The power by part is given in the following table. The top's column holds
its own cells, and its SRAM row holds the 19 SRAMs without the lanes.

=================================================  ==============  ==============
Part                                               Lane            Top, own cells
=================================================  ==============  ==============
Registers with a load enable, free-running clock   1,189, 5.745    3,794, 18.779
Their hold multiplexers (cells)                    2,495, 0.062    8,903, 0.204
Registers loading every cycle, free-running clock  733, 3.938      1,246, 6.975
Registers behind a clock gate                      2,956, 0.467    1,024, 0.495
Clock gates                                        46, 0.088       16, 0.040
Clock tree buffers                                 887, 3.335      1,450, 13.315
SRAMs                                              1, 0.779        19, 3.420
Logic and other buffers                            30,156, 1.448   101,648, 4.103
Total (mW)                                         15.863          47.331
=================================================  ==============  ==============

Each entry is a count and mW. A free-running enable register takes 4.83 uW
in the lane and 4.95 uW at the top, a register that loads every cycle 5.37
and 5.60 uW, and a gated register 0.16 and 0.48 uW. The clock-pin power of
a quiet register (no toggle on D, Q or SCD in the workload) is 5.36 uW for
sg13g2_sdfrbpq_1 in the lane and 5.41 uW at the top, so nearly all of an
enable register's power is its clock pin.

The release 2.0 plan splits the same tables by synthesized cell name, and
its figures differ from these as listed in the following table.

=====================================  =================  =================
Difference                             Lane               Top
=====================================  =================  =================
Enable registers, plan                 1,191, 5.8 mW      3,598, 17.7 mW
Enable registers, this record          1,189, 5.75 mW     3,794, 18.78 mW
Named with an enable, no hold found    2                  8
Holding, named without an enable       0                  203
Every-cycle registers, plan            731, 3.9 mW        1,418, 7.8 mW
Every-cycle registers, this record     733, 3.94 mW       1,246, 6.98 mW
Gated registers, plan                  2,996, 0.47 mW     1,080, 0.5 mW
Gated registers, this record           2,956, 0.47 mW     1,024, 0.50 mW
Spare flops (tied clock)               40                 54
=====================================  =================  =================

The plan counts a register as an enable register when its synthesized name
carries the enable flag (``$_DFFE_``), and counts the spare flops with the
gated registers. Two lane registers (``u_win_fetch.reuse_count[0]`` and
``[7]``) and eight at the top carry the flag, but their D logic sets, clears
or toggles and never returns Q, so they load every cycle. At the top, 203
registers hold through feedback without the flag: the counters in
``u_regs`` (``feat_count``, ``lost_count``, ``result_count``, 96), the
``u_scheduler`` counters and credits, and the ``u_read_sched`` ages. Their
enable is folded into their increment logic, so synthesis may not find a
gate for them. The plan's top count of every-cycle registers also leaves
out the 22 non-scan reset synchronizer flops. The plan gives the top's tree
as 1,446 buffers and 13.2 mW with 824 leaf buffers, against 1,450 buffers,
13.32 mW and 1,092 leaves here. Of these leaves 210 are below a gate, 30
are on ``lite_clk`` and 20 drive a single SRAM or lane pin, which leaves 832
free-running ``clk`` leaves with registers.

The lane's power by unit is given in the following table, in mW. Logic
without a hierarchical name is given the unit of the registers that it
feeds, and is "shared" where it feeds several. A tree buffer is given the
unit of most of its sinks.

=============  ======  ========  =====  =====  =====  =====  ======  =====
Unit           Enable  Hold mux  Every  Gated  Gates  Tree   Logic   Total
=============  ======  ========  =====  =====  =====  =====  ======  =====
u_grad         1.489   0.024     0.558                0.582  0.397   3.051
lane's own     0.246   0.004     2.110                0.559  0.029   2.948
u_solve        1.812   0.005     0.223                0.575  0.092   2.707
u_win_fetch    0.979   0.013     0.060  0.276  0.035  0.474  0.108   1.945
u_mismatch     0.544   0.015     0.592                0.279  0.395   1.825
u_slot_mem                                            0.004  0.786   0.790
u_ctrl         0.468   0.002     0.022  0.013  0.023  0.221  0.004   0.753
u_warp                           0.354                0.060  0.314   0.728
u_tpl_fetch    0.207             0.019  0.178  0.030  0.134  0.027   0.596
shared                                                0.445  0.072   0.517
=============  ======  ========  =====  =====  =====  =====  ======  =====

The lane's own registers are its port registers, 428 of which load every
cycle (2.11 mW). The SRAM is given under ``u_slot_mem`` with its logic.

The top's power by unit is given in the following table, in mW. The 16
bank units (``u_bank_cur_p*`` and ``u_bank_prev_p*``) are summed in one
row, with their SRAMs (3.418 mW) in the total, and the four lanes and the
reset copies are left out.

===============  ======  ========  =====  =====  ======  =====  ======
Unit             Enable  Hold mux  Every  Gated  Tree    Logic  Total
===============  ======  ========  =====  =====  ======  =====  ======
u_read_sched     3.751   0.027     1.489         2.864   0.235  8.366
u_scheduler      4.176   0.000     1.042         2.483   0.003  7.705
u_return         2.644   0.103     1.117         1.322   0.825  6.011
u_reorder        2.754   0.000     0.774         1.391   0.004  4.923
shared                                           1.869   1.768  3.638
u_row_in         2.127   0.029     0.005         0.798   0.407  3.366
u_row_writer     1.140   0.045     0.808         0.501   0.151  2.645
u_regs           1.459   0.000     0.130         0.765   0.000  2.355
u_bus_station*   0.723   0.000     1.388         0.637   0.001  2.749
bank units                         0.049  0.495  0.518   0.707  5.225
===============  ======  ========  =====  =====  ======  =====  ======

2. Enable groups and the saving of gating them
----------------------------------------------

Enable registers are grouped by their enable. For each register the
smallest set of inputs (at most three) whose values make D return Q is
found, and the set shared by the most registers is taken, so that the bits
of a counter are grouped by its enable and not by their carries. Most
enables are one net, found after buffers and inverters. A group loads in the
fraction of cycles in which its enable is at its loading value, read from
the static probability of the enable net in the activity file. Where the
hold condition has two or three terms, their probabilities are taken as
independent. Where it has more (136 lane and 301 top registers, one a
group), the fraction is counted from 2,048 samples drawn at the inputs' own
probabilities. These fractions are estimates.

The saving of gating a group is the clock-pin power and hold multiplexer
power of its registers for the cycles in which it does not load, less the
gate's own power. The gate's power is taken from the sg13g2_slgcp_1 tables
of the typical Liberty at a 0.15 ns input transition: the CLK pin's internal
energy (7.30 fJ a transition, 1.84 uW at 2.52e8 clock transitions a second),
the GCLK output's energy related to CLK (7.1 fJ) for the loading cycles,
and the GATE pin's energy (23.8 fJ) at the enable's own toggle rate. The
model gives 1.86 uW for the lane's 46 existing gates, against 1.91 uW in
the table, and 2.16 uW against 2.35 uW for the top's 16. The hold
multiplexers are removed by gating, so counting only their idle cycles
understates the saving by a few microwatts. The clock tree change is
estimated separately in section 4.

The groups by width are given in the following table. "Losing" counts the
groups whose gate costs more than it saves.

=====  ======  =========  ======  ======  =========  ======
Width  Level   Registers  Groups  Loads   Saving mW  Losing
=====  ======  =========  ======  ======  =========  ======
1      lane    333        333     0.148   0.714      20
2-3    lane    39         17      0.168   0.135      2
4-7    lane    58         13      0.272   0.192      0
8-15   lane    100        11      0.135   0.428      1
16+    lane    659        18      0.136   3.035      0
1      top     1,123      1,123   0.156   2.463      125
2-3    top     145        66      0.114   0.539      6
4-7    top     284        57      0.089   1.173      3
8-15   top     388        35      0.054   1.775      1
16+    top     1,854      63      0.067   9.177      1
=====  ======  =========  ======  ======  =========  ======

The groups by unit are given in the following table.

==============  ======  =========  ======  ======  =========
Unit            Level   Registers  Groups  Loads   Saving mW
==============  ======  =========  ======  ======  =========
u_solve         lane    372        101     0.037   1.703
u_grad          lane    306        18      0.176   1.323
u_win_fetch     lane    212        172     0.239   0.396
u_mismatch      lane    104        4       0.318   0.379
u_ctrl          lane    97         73      0.118   0.312
lane's own      lane    51         7       0.194   0.205
u_tpl_fetch     lane    47         17      0.039   0.187
u_scheduler     top     855        220     0.030   4.039
u_read_sched    top     798        216     0.087   3.392
u_reorder       top     517        123     0.059   2.378
u_return        top     536        536     0.114   1.333
u_row_in        top     399        83      0.299   1.295
u_regs          top     354        141     0.003   1.226
u_row_writer    top     178        20      0.305   0.623
u_bus_station*  top     156        4       0.000   0.836
==============  ======  =========  ======  ======  =========

The lane's 15 groups with the largest saving are given in the following
table. A net name with a tilde loads while the net is low, and the first
register names the group.

==========================  =====  ========================  ======  =========
Enable                      Width  First register            Loads   Saving mW
==========================  =====  ========================  ======  =========
~_10967_                    82     u_grad.row_cur[0]         0.0659  0.411
~_01312_                    45     u_grad.sum_xx[0]          0.0082  0.238
~_01833_                    41     u_solve.q_value[0]        0.0165  0.215
~_04021_                    39     u_solve.ax[0]             0.0082  0.206
~_07224_                    38     u_mismatch.b_x[0]         0.0082  0.200
u_grad.product_valid        73     u_grad.accum_xx[0]        0.5275  0.190
_06932_                     36     u_solve.ay[0]             0.0082  0.190
~_00079_                    31     tpl_word_early[0]         0.0165  0.162
u_mismatch.product_valid    62     u_mismatch.accum_x[0]     0.5275  0.161
~_10967_ or _10990_         34     u_grad.row_cur[17]        0.1275  0.157
u_solve.busy                30     u_solve.product[0]        0.0999  0.144
~_04028_                    27     u_solve.partial[0]        0.0340  0.139
3 terms                     25     u_solve.remainder[10]     0.0377  0.127
~_02638_ or _02644_         22     u_solve.quotient[10]      0.0378  0.112
~_01822_                    20     u_solve.result_slot[0]    0.0082  0.105
==========================  =====  ========================  ======  =========

The top's 15 groups with the largest saving are given in the following
table.

==========================  =====  ==================================================  ======  =========
Enable                      Width  First register                                      Loads   Saving mW
==========================  =====  ==================================================  ======  =========
~_06527_                    76     u_scheduler.head_high[0][0]                         0.0014  0.409
~u_scheduler.busy           68     u_regs.cfg_iter_limit[3]                            0.0011  0.366
~_06130_                    60     u_scheduler.reject_data[0]                          0.0000  0.323
~_05808_                    58     u_reorder.buffer_data[2][0]                         0.0000  0.312
~_17795_                    64     u_row_writer.wr_data_even[0]                        0.2344  0.278
_17267_                     64     u_row_writer.wr_data_odd[0]                         0.2344  0.275
~_25163_                    46     u_row_in.skid_data[0]                               0.0000  0.247
u_scheduler.read_pending    40     u_scheduler.raw_entry[0]                            0.0014  0.214
u_scheduler.disp_valid[0]   39     u_bus_station0.disp_seq[0]                          0.0003  0.209
u_scheduler.disp_valid[3]   39     u_bus_station3.disp_seq[0]                          0.0003  0.209
u_scheduler.disp_valid[2]   39     u_bus_station2.disp_seq[0]                          0.0003  0.209
u_scheduler.disp_valid[1]   39     u_bus_station1.disp_seq[0]                          0.0003  0.209
_00286_                     33     u_read_sched.g_lane[0].u_station.win_addr_even[0]   0.0082  0.175
_00396_                     33     u_read_sched.g_lane[1].u_station.win_addr_even[1]   0.0082  0.175
_23965_                     33     u_row_in.reach[5][0]                                0.0112  0.175
==========================  =====  ==================================================  ======  =========

Most large groups load in under 2% of cycles. The accumulators of
``u_grad`` and ``u_mismatch`` load on ``product_valid`` in 53% of cycles and
still save 0.35 mW together. Some groups load in nearly every cycle, so
gating would not help them: 4 lane groups (13 registers, mostly
``u_win_fetch``) and 85 top groups (171 registers) load in at least 90% of
cycles, among them a 61-register group of ``u_row_in`` that loads in every
cycle of the workload. The 536 enable registers of ``u_return`` each form
a group of one, because synthesis merged their enable with the data select
of the return tiers. Their saving is counted only at width 1, and a gate on
the tier's RTL enable would put them in wide groups.

The totals of gating every group of at least a given width are given in the
following table, in mW. The register saving is the sum of the group savings
above, and the tree saving is from section 4.

=====  ======  =========  =========  ========  ======  =========  =========  ========
Width  Lane                                    Top, own cells
-----  --------------------------------------  --------------------------------------
N      Groups  Registers  Registers  Tree      Groups  Registers  Registers  Tree
=====  ======  =========  =========  ========  ======  =========  =========  ========
>= 1   392     1,189      4.504      1.203     1,344   3,794      15.127     6.031
>= 2   59      856        3.790      1.243     221     2,671      12.663     6.178
>= 4   42      817        3.655      1.211     155     2,526      12.125     5.987
>= 8   29      759        3.463      1.148     98      2,242      10.952     5.422
=====  ======  =========  =========  ========  ======  =========  =========  ========

3. Clock tree by level
----------------------

The lane's tree is built from ``clk`` and is given by depth in the
following table. "Gated" counts the buffers below a gate, the span is the
mean half-perimeter of a leaf buffer and its sinks from the DEF, and the
wire power is the switching power of the nets that the buffers drive.

=====  =======  =====  ======  ==========  =====  =======  ========  ========
Depth  Buffers  Gated  Leaves  Sinks/leaf  Range  Span um  Internal  Wire mW
                                                           mW
=====  =======  =====  ======  ==========  =====  =======  ========  ========
1      1        0      0                                   0.019     0.044
2      5        0      0                                   0.073     0.073
3      16       0      8       5.2         3-7    81       0.177     0.116
4      22       0      2       2.0         2      114      0.109     0.176
5      158      42     89      7.0         1-8    67       0.343     0.707
6      299      118    181     7.2         5-8    55       0.497     0.992
7      357      357    349     7.9         4-8    126      0.001     0.007
8      29       29     29      6.6         4-8    88       0.000     0.000
All    887      546    658                                 1.219     2.116
=====  =======  =====  ======  ==========  =====  =======  ========  ========

The lane's 46 gates sit at depths 4 and 5, and their 2,956 registers hang
below them through up to four levels of inverters, which take 0.015 mW.
The free-running part is 341 buffers and 3.32 mW for 1,969 sinks (1.69 uW
a sink), of which the leaf nets take 0.81 uW a sink.

The top's ``clk`` tree is given by depth in the following table. The
``lite_clk`` tree is a chain of 17 single buffers that balances it to
``clk``, then 6 and 30 buffers driving its 178 registers, 53 buffers and
0.38 mW in all.

=====  =======  =====  ======  ==========  =====  =======  ========  ========
Depth  Buffers  Gated  Leaves  Sinks/leaf  Range  Span um  Internal  Wire mW
                                                           mW
=====  =======  =====  ======  ==========  =====  =======  ========  ========
1-7    31       0      0                                   0.348     0.353
8      14       0      4       1.0         1      1,520    0.125     0.122
9      12       0      0                                   0.127     0.170
10     28       0      16      1.0         1      42       0.235     0.208
11     18       0      0                                   0.237     0.320
12     80       16     16      4.7         2-7    128      0.549     0.772
13     327      35     187     5.5         1-8    72       1.370     1.798
14     677      48     629     6.0         1-8    54       2.965     3.143
15     210      210    210     4.9         1-8    57       0.051     0.038
=====  =======  =====  ======  ==========  =====  =======  ========  ========

The 16 gates sit at depth 11. The leaves at depths 8 and 10 drive one SRAM
or lane clock pin each. The free-running part of both trees is 1,141
buffers and 13.14 mW for 5,084 sinks (2.59 uW a sink), of which the leaf
nets take 0.84 uW a sink. The top's tree therefore costs half as much
again a sink as the lane's, because its leaves sit up to 14 levels deep
where the lane's free-running leaves sit at most six deep.

The sign-off timing table at the slow corner places the top's own
register clock pins at 2.647 to 2.870 ns on ``clk`` (enable registers 2.663
to 2.869 ns, mean 2.786 ns) and 2.409 to 2.415 ns on ``lite_clk``. With the
lanes' registers, timed flat, the range is 2.532 to 3.049 ns in run Y2, as
the integration notes give it.

4. Estimate for release 2.0
---------------------------

Release 2.0 is estimated from release 1.2's tables with every enable group
of at least N registers gated by its own sg13g2_slgcp_1, and the gated
registers hanging directly below their gates. The register saving is that of
section 2. The free-running tree is taken at release 1.2's cost a sink, with
the gated registers leaving it and each gate joining it as one sink, and the
registers below a gate cost their leaf net only in the cycles in which they
load. The every-cycle registers, the SRAMs and the logic are unchanged, and
the top counts each lane at its own estimate. The estimate against the
targets is given in the following table, in mW.

=====  ==========  ==============  ==============  ============
Width  Lane        Top, own cells  Block           Meets target
=====  ==========  ==============  ==============  ============
>= 1   10.16       26.17           66.80           both
>= 2   10.83       28.49           71.81           block only
>= 4   11.00       29.22           73.21           block only
>= 8   11.25       30.96           75.97           neither
=====  ==========  ==============  ==============  ============

The targets are 10.5 mW a lane and 75 mW for the block. The block meets its
target with groups of four or more (1.8 mW in hand) and misses it by
0.97 mW at eight or more. The lane meets its target only if groups of one
register are gated as well, and then by 0.34 mW. At width 2 or more it
misses by 0.33 mW, so gating alone leaves the lane short, and the tree
(3.3 mW, with fewer and larger leaf clusters than seven registers a leaf)
or the lane's every-cycle port registers (428 registers, 2.11 mW) must
provide the rest. These figures are estimates, with three main
uncertainties: the load fractions of multi-term enables, the tree's cost a
sink after it is rebuilt, and the enable timing, which can leave groups
ungated.

5. What was run
---------------

The script was run on both levels of release 1.2, the lane first, since
the top reads the lane's summary for each lane instance.

.. code-block:: sh

   S=build/signoff/lk_lane
   python3 scripts/power_record.py --table $S/power/instances.tsv \
       --netlist build/lk_lane/6_final.v --activity $S/activity/activity.tcl \
       --def build/lk_lane/6_final.def --report $S/report.json \
       --summary lane.json --groups lane_groups.tsv > lane_power.txt
   S=build/signoff/lk_tracker_eco2
   python3 scripts/power_record.py --table $S/power/instances.tsv \
       --netlist build/lk_tracker/8_eco.v --activity $S/activity/activity.tcl \
       --def build/lk_tracker/8_eco.def --report $S/report.json \
       --child lk_lane=lane.json \
       --arrivals $S/timing/func/slow_1p08V_125C/sta.tsv \
       --summary top.json --groups top_groups.tsv > top_power.txt

Each run takes under 10 s. The lane run gives the following lines.

.. code-block:: text

   Level lk_lane: 38559 instances, own cells 15.863 mW, with children 15.863 mW
   Gate cost from sg13g2_slgcp_1 at 0.15 ns: clock pin 7.30 fJ a transition (1.841 uW free-running), GCLK 7.12 fJ, GATE 23.81 fJ
   Existing gates: 46, table internal 1.912 uW each, Liberty model 1.856 uW each
   Free-running tree: 341 buffers, 3.320 mW for 1969 sinks (1.686 uW a sink), leaf net 0.807 uW a sink

The script fails with a message and exit status 1 on a missing file, on a
table line without six fields or with an unparsed number, on an activity
line other than the activity array and its closing loop, on a table and
netlist that list different instances, and on parts or a level that do not
add up to the table's total (or the report's) within 0.1%. A table cut
after 20,000 lines gave the following.

.. code-block:: text

   power_record: 18560 netlist instances are not in the table, first _25992_

With a line of three fields appended to it, the script stopped on
``trunc.tsv:20001: expected 6 fields, got 3``, and an activity file with a
stray Tcl line stopped it on ``act.tcl:5001: unparsed line 'set x 1'``.

The following were not run for sections 1 to 5. No power was measured on a
gated netlist there, and every release 2.0 figure of section 4 is an
estimate; section 6 gives the measured figures. The flat clock arrival range
is quoted, not recomputed, since the lanes' registers are not in the top's
timing table. The hold analysis stops eight cells from D and at sixteen
inputs, beyond which it samples. The power table comes from a workload run
without cell delays, so glitch power is left out, as in release 1.2's
sign-off.

6. Measured on release 2.0
--------------------------

The same script read the sign-off command's tables of release 2.0's lane
(run Z6) and top (run Z9). The estimate of section 4 and the measured power
at width 4 and more are given in the following table, in mW.

======  ==============  ==============  ==============
Level   Estimate        Measured        Target
======  ==============  ==============  ==============
Lane    11.00           9.92            10.5
Top     29.22           34.28           -
Block   73.21           73.95           75
======  ==============  ==============  ==============

The lane's figure includes the RTL change to its response registers, which
the estimate leaves out (without it the lane measured 10.76 mW, run Z1).
The top's own cells came out 5.06 mW above the estimate. Its registers
with a load enable and a free-running clock fell from 18.78 to 5.11 mW,
but 1,090 of them stay ungated, mostly those whose enable comes from a lane
output pin, which synthesis leaves with their multiplexer. Its tree fell
only from 13.32 to 10.71 mW, since the 408 gates and their registers keep
2,229 buffers in all, against the estimate's price of the tree a sink. The
part and unit tables of both releases are given in the release 2.0 record,
section 7.
