.. ---------------------------------------------------------------------------
.. integration.rst : datasheet for placing lk_tracker in the chip
.. ---------------------------------------------------------------------------

============================
LK Tracker Integration Notes
============================

1. Block
========

``lk_tracker`` is a hard block on IHP SG13G2 with one supply pair (VDD and
VSS), two clocks (``clk`` at 126 MHz and ``lite_clk`` at 63 MHz), two
resets, three AXI4-Stream ports on ``clk``, an AXI4-Lite slave on
``lite_clk`` and 20 scan chains. It is built in two levels: the top holds
the 16 band SRAMs, the three queue and reorder SRAMs and the spine logic,
and the lane ``lk_lane`` is a hardened partition placed four times in the
west column. Its function, ports and registers are given in the LK Tracker
Specification and the LK Tracker Interface. The figures below come from
run F1, which built both levels from the RTL frozen at commit adeae4d, and
from the whole sign-off runs of that build, which gave SIGNOFF PASS with 30
checks for the lane and 31 for the top. Every figure names its run, where
"F1" alone stands for the build and the project's own checks on it, and
"F1, lane sign-off" and "F1, top sign-off" for the two sign-off runs.

The main figures of the block are given in the following table.

====================================  ====================================  ==================
Figure                                Value                                 Run
====================================  ====================================  ==================
Outline                               3,233.76 x 2,156.00 um (6.97 mm2)     F1
Core inset from the outline           17.28 um west and east, 15.12 south,  F1
                                      20.30 north
Lane outline, four placements         1,308.00 x 506.52 um, orientation R0  F1
Synthesized cells, top                33,808                                F1, top sign-off
Synthesized cells, one lane           21,693                                F1, lane sign-off
SRAMs                                 16 of 512 x 64 and 3 of 256 x 32 at   F1
                                      the top, one 256 x 32 in each lane
Setup slack, slow corner, sign-off    +0.214 ns                             F1, top sign-off
Hold slack, fast corner, sign-off     +0.109 ns                             F1, top sign-off
Power, workload, typical corner       110.2 mW                              F1, top sign-off
====================================  ====================================  ==================

1.1 Release 1.1
---------------

Release 1.1 was the hand-off of this block before release 1.2. Its lane is the
base of run S4 (the release 1.0 RTL with spare cells), and its top is the
base of run S4 with the metal-only ECO of run X5, which sets ID to
0x4C4B5402 and adds STATUS[3] (LK Tracker Interface, section 6.1). The
outline, pins, SRAMs and lane placements are those of release 1.0. The
figures that differ are given in the following table.

====================================  ====================================  ==================
Figure                                Value                                 Run
====================================  ====================================  ==================
Synthesized cells, top                33,858                                S4, top sign-off
Spare clusters, top and lane          28 at the top, 20 in each lane        S4
Setup slack, slow corner, sign-off    +0.106 ns                             X5, sign-off
Hold slack, fast corner, sign-off     +0.109 ns                             X5, sign-off
Power, workload, typical corner       110.8 mW                              X5, sign-off
Lane setup / hold, sign-off           +0.283 / +0.106 ns                    S4, lane sign-off
====================================  ====================================  ==================

1.2 Release 1.2
---------------

Release 1.2 is the hand-off of this block until release 2.0 replaces it. It changes timing
only: its function, ports, registers and ID are release 1.1's. Its lane is
the base of run S4, signed off again with the shift reset budget of the
lane's constraints, and its top is release 1.1's ECO'd top with the second
metal-only ECO of run Y2, four spare buffers on three long nets that the
hand-off views found slow. The outline, pins, SRAMs, lane placements and
scan chains are those of release 1.1. The figures that differ are given in
the following table. The later sections give release 1.2's figures where
they name run Y2 or S4, and the figures that name run F1 were not taken
again.

====================================  ====================================  ==================
Figure                                Value                                 Run
====================================  ====================================  ==================
Setup slack, slow corner, sign-off    +0.361 ns                             Y2, sign-off
Hold slack, fast corner, sign-off     +0.109 ns                             Y2, sign-off
Power, workload, typical corner       110.8 mW                              Y2, sign-off
Spare buffers used by the ECOs        4 of release 1.1 and 4 of release     X5, Y2
                                      1.2, of the top's 56
Lane setup / hold, sign-off           +0.283 / +0.106 ns                    S4, lane sign-off
                                                                            of release 1.2
Lane boundary, hand-off views         passes in all four placements, both   Y2
                                      modes and both corners
====================================  ====================================  ==================

1.3 Release 2.0
---------------

Release 2.0 is a new base with the function, ports, registers and ID of
release 1.1, on release 1.2's outline, floorplan, lane placements, pins,
grid and spare plan. Both levels were synthesized and laid out again with
clock gates inferred by synthesis, and the routed top takes 30 cell
changes that close flat timing and the lane boundary at the sign-off
corners' extraction (section 9.2). Release 2.0 is the hand-off. Both levels have
more gated clock than before: a lane's registers are 4,264 of 4,878 behind
222 gates, and the top's 3,731 of 6,064 behind 408. Each inferred gate
drives at most eight registers directly, and the lane's timing models carry
the gated clock's insertion in their clock tree arcs. The figures that
differ from release 1.2 are given in the following table. The later
sections give release 2.0's figures where they name run Z6 or Z12, and the
figures that name other runs were not taken again.

====================================  ====================================  ==================
Figure                                Value                                 Run
====================================  ====================================  ==================
Power, workload, typical corner       73.96 mW (top's own cells 34.29 mW)   Z12, sign-off
Power of one lane                     9.92 mW                               Z6, lane sign-off
Setup slack, slow corner, sign-off    +0.206 ns                             Z12, sign-off
Hold slack, fast corner, sign-off     +0.110 ns                             Z12, sign-off
Lane setup / hold, sign-off           +0.220 / +0.110 ns                    Z6, lane sign-off
Synthesized cells, top / lane         29,255 / 19,543                       Z12, Z6
Lane boundary, hand-off views         passes in all eight sessions          BZ12
====================================  ====================================  ==================

2. Views
========

The views are built into ``build/views`` by ``make views``, and the LEF and
Liberty of both levels are committed under ``views/``. The committed views
are those of release 2.0, the lane of run Z6 and the top of run Z12, and the
sign-off command compares each committed file with the one that ``make
views`` builds from the routed databases.
``make model-check`` times every timing model against the routed netlist of
its level on the same SPEF, and it passed at both levels, in both modes and
at all three corners in run F1, on the views of release 1.2 and on those of
release 2.0 (24 of 24 each). The views and the targets that build them
are given in the following table.

==================  ===================================  ========================  =======================
View                Contents                             Corners or modes          Targets
==================  ===================================  ========================  =======================
GDS                 the top merged with its lanes,       -                         ``make views``,
                    SRAMs and cells                                                ``make top-gds``
Top LEF             outline, signal and supply pins,     -                         ``make views``
                    obstructions
Top Liberty         timing model of the block            slow, typical, fast,      ``make views``
                                                         each in func and shift
Netlists            routed netlists of the top and of    -                         ``make views``,
                    the lane                                                       ``make top-final``,
                                                                                   ``make lane-final``
SPEF                extracted wires of both levels       slow, typical, fast       ``make views``
SDC                 constraints of each mode             func, shift               ``make views``, and
                                                                                   ``constraints/``
Lane abstract       lane LEF and Liberty                 slow, typical, fast       ``make views``,
and model                                                                          ``make lane-abstract``
==================  ===================================  ========================  =======================

The SDC files of ``constraints/`` source the sign-off command's SDC library
(``/opt/signoff/sdc.tcl``), which places every port budget at the mean clock
arrival of the block's registers (section 9.1).

3. Pins
=======

Every signal pin lies on the die edge next to the logic that it serves. The
pins of each edge are given in the following table, with the span that they
take in run F1. Their budgets are given in section 9.1.

======  =======================================  =====  ==========  ====================  =============
Edge    Pins                                     Bits   Layer       Span (um)             Clock
======  =======================================  =====  ==========  ====================  =============
West    ``s_rows_*``                             72     Metal3      y 1,084.9 to 1,114.7  ``clk``
East    ``s_feat_*``, ``m_res_*``                132    Metal3      y 17.2 to 282.7       ``clk``
North   ``s_axil_*``, ``lite_clk``,              108    Metal2      x 1,327.7 to 1,727.5  ``lite_clk``
        ``lite_rst_n``
South   ``clk``, ``rst_n``, ``scan_en``,         44     Metal2      x 1,327.7 to 1,727.0  ``clk``, and
        ``test_mode``, ``scan_in[19:0]``,                                                 ``lite_clk``
        ``scan_out[19:0]``                                                                for chain 3
======  =======================================  =====  ==========  ====================  =============

The west pins enter the 40 um channel between ``u_lane1`` and ``u_lane2``,
the east pins face the south strip with the feature queue and the reorder
buffer, and the north and south pins lie at the two ends of the spine. The
constraints drive every input from an sg13g2_buf_4 and load every output
with 20 fF. The block has no interrupt pin.

4. Clocks
=========

The two clocks are given in the following table.

==============  ======  =============================  ===========  ============================
Clock           Edge    Functional mode                Shift mode   Source
==============  ======  =============================  ===========  ============================
``clk``         south   126 MHz, 7.936 ns              25 MHz       the chip's core clock
``lite_clk``    north   63 MHz, 15.872 ns              25 MHz       ``clk`` divided by two
                                                                    outside the block
==============  ======  =============================  ===========  ============================

The rising edge of ``lite_clk`` must coincide with every other rising edge
of ``clk``, because the two are timed as one domain, with ``lite_clk``
declared as a generated clock of ``clk`` on its own pin and no
synchronizer between them. The skew between the two pins may be at most
150 ps either way (the LK Tracker Interface, section 2.1). Note that the
pins lie on opposite edges, about 2,156 um apart, so the chip's divider and
its two clock wires must be balanced to that bound. The constraints add the
150 ps to the uncertainty of every path between the clocks, 0.39 ns for
setup and 0.20 ns for hold. In the flat timing of run F1 the worst
fast-corner hold path of the block runs from ``lite_clk`` to ``clk`` in
``lk_regs`` and keeps +0.108 ns with the 150 ps included, so a larger pin
skew needs a new timing run. In
shift mode the tester drives both pins at 40 ns and in phase.

5. Resets
=========

Both resets are active low and may be asserted and released at any time.
Each passes two flops on its own clock, and a reset of one domain alone
leaves the other domain's registers as they are (the LK Tracker
Specification, section 2.2). The resets are given in the following table.

==============  ======  ==============================  ============================================
Pin             Edge    Minimum length                  Timing at the pin
==============  ======  ==============================  ============================================
``rst_n``       south   8 ``clk`` cycles                at most 7.936 ns from the pin to the first
                                                        synchronizer flop, without clock latency,
                                                        and no hold check
``lite_rst_n``  north   4 ``lite_clk`` cycles (8 of     the same, on ``lite_clk``
                        ``clk``)
==============  ======  ==============================  ============================================

A pulse shorter than its minimum may be missed. The longest delay from a
pin edge to its effect at a port is four cycles. In shift mode the lanes'
and regions' resets follow ``rst_n`` through the core synchronizer's second
flop, so they rise on the second rising ``clk`` edge after the tester
releases ``rst_n``. Shift must start no earlier than that edge, and both
resets must be held deasserted while it runs.

6. Scan
=======

The block has 20 scan chains, each with its own ``scan_in`` and
``scan_out`` pin on the south edge. The chains of release 2.0's routed
netlists (runs Z6 and Z12), as ``make top-scan-flush`` traced them, are
given in the following table.

==================  ===========  ============  ====================
Chains              Level        Clock         Length (flops)
==================  ===========  ============  ====================
0, 1, 2             top          ``clk``       1,956, 1,956, 1,954
3                   top          ``lite_clk``  176
4 + 4k to 7 + 4k    lane k       ``clk``       1,218, 1,220, 1,220,
                                               1,220
==================  ===========  ============  ====================

Every chain holds an even number of inverting stages, so a bit leaves its
chain as it entered. The longest chain takes 1,956 shift cycles, 78.2 us at
25 MHz, and the flush of run Z12 passes on all 20 chains with every clock
gate's functional enable held at 0 (1,296 gates), so that only the test
enables open them. The flush bench
releases ``rst_n`` in shift mode and starts on the second rising edge after
the release, and each lane's ``rst_n`` stays at 1 from that edge for the
10,107 cycles of the flush. The spare flops, whose clock pins are tied, are
in no chain (66 at the top and 40 in each lane). In shift mode the tester
sets ``scan_en`` and ``test_mode`` to 1. ``scan_en`` opens the RTL's own
clock gates and ``test_mode`` those that synthesis inferred, and
``test_mode`` also makes the lite synchronizer pass its pin and every
reset copy pass the core synchronizer's second flop, and the 22 flops of
these are not in any chain. In functional mode ``scan_en`` and
``test_mode`` must be 0.

7. Power
========

The block has one supply domain, VDD and VSS, with the SRAMs' array and
periphery supplies joined to VDD. The top's grid has Metal1 rails in its
rows, TopMetal1 stripes 3.0 um wide at a 100 um pitch up the die, and
TopMetal2 stripes 10 um wide across the full width, at a 60 um pitch for
each net and 30 um between the nets. There are 35 VDD and 36 VSS stripes,
and every one ends on the west and on the east die edge, where the chip's
grid must feed both of its ends, as the drop figures of section 9.4
assume. The TopMetal2 stripes also join each lane's
TopMetal1 supply pins (4.0 um wide at a 50.4 um pitch), and Metal5 stripes
join the SRAMs' supply pins to TopMetal1.

The static drop is shared between the levels as given in section 9.4. The
testbench's workload run (739 us, with 128 features tracked through three
levels) takes 110.8 mW at the typical corner in the sign-off run of Y2,
each lane counted at the 15.86 mW of the lane's sign-off run of S4.
Leakage is 0.016 mW.

8. Keep-outs and Layers
=======================

The block's rows and macros lie inside its core, 15 to 20 um inside the
outline, so the ring between holds wires only. Inside, the rows end 3 um
short of every SRAM and no row lies over a lane. The use
of each layer over the block is given in the following table.

==============  ================================================  ==========================
Layer           Use inside the outline                            Left for the chip
==============  ================================================  ==========================
Metal1          cell rails and lane logic                         none
Metal2          top and lane signals, north and south pins        none
Metal3          top and lane signals, west and east pins, lane    none
                pins
Metal4          top and lane signals, SRAM supply pins            none
Metal5          top and lane signals, SRAM supply stripes         none
TopMetal1       top signals (the return trunks over the bank      none
                columns), supply stripes of both levels
TopMetal2       supply stripes only                               supply only, in the 20 um
                                                                  gaps or joined to the
                                                                  stripes
==============  ================================================  ==========================

No signal layer is left for the chip over the block, and its timing and
drop figures assume no chip wire above it. In run F1 the top's signal wires
run 0.87 m on Metal2, 1.38 m on Metal3, 1.15 m on Metal4, 1.98 m on Metal5
and 0.39 m on TopMetal1, 5.76 m in all.

9. Budgets
==========

9.1 Top Ports
-------------

Every budget counts from the mean arrival of the port's clock at the
block's registers, so the chip's registers on these paths must be balanced
to the insertion delay of section 9.3. The external delay of each port and
the time left inside the block at the slow corner, after 0.24 ns of setup
uncertainty, are given in the following table. The hold checks take an
external delay of 0 ns on every port.

======  ==============================================  ==========  ============  ============  ============  ============
Edge    Ports                                           Clock       Func outside  Func inside   Shift         Shift inside
                                                                                                outside
======  ==============================================  ==========  ============  ============  ============  ============
West    ``s_rows_tvalid``, ``s_rows_tdata``,            ``clk``     5.2 ns        2.50 ns       5.2 ns        34.56 ns
        ``s_rows_tuser``, ``s_rows_tlast`` in
West    ``s_rows_tready`` out                           ``clk``     5.2 ns        2.50 ns       5.2 ns        34.56 ns
East    ``s_feat_tvalid``, ``s_feat_tdata``,            ``clk``     3.6 ns        4.10 ns       3.6 ns        36.16 ns
        ``m_res_tready`` in
East    ``s_feat_tready``, ``m_res_tvalid``,            ``clk``     4.0 ns        3.70 ns       4.0 ns        35.76 ns
        ``m_res_tdata`` out
North   ``s_axil_*`` in and out                         lite_clk    7.1 ns        8.53 ns       7.1 ns        32.66 ns
South   ``scan_in``, ``scan_out``                       ``clk``,    4.0 ns        3.70 ns       10.0 ns       29.76 ns
                                                        in shift
                                                        chain 3 on
                                                        lite_clk
South,  ``rst_n``, ``lite_rst_n``                       none        7.936 ns to   -             held at 1     -
north                                                               the first
                                                                    flop
South   ``scan_en``, ``test_mode``                      none        held at 0     -             held at 1     -
======  ==============================================  ==========  ============  ============  ============  ============

9.2 Lane Ports
--------------

On release 2.0's views (run BZ12) each side of every lane pin meets its
share in all four placements, in both modes and at both corners. The least
margin of each placement on each side, top share and lane share, is given
in the following table, with setup at the slow corner and hold at the fast
corner.

=========  ==================  ==================  ==================  ==================
Lane       Func setup          Func hold           Shift setup         Shift hold
=========  ==================  ==================  ==================  ==================
u_lane0    +0.265 / +0.099     +0.014 / +0.106     +0.615 / +0.521     +0.014 / +0.106
u_lane1    +0.176 / +0.097     +0.006 / +0.106     +0.527 / +0.571     +0.006 / +0.106
u_lane2    +0.202 / +0.089     +0.004 / +0.099     +0.552 / +0.461     +0.004 / +0.099
u_lane3    +0.264 / +0.103     +0.044 / +0.102     +0.613 / +0.659     +0.044 / +0.102
=========  ==================  ==================  ==================  ==================

The least hold share is +0.004 ns, on the top side of ``u_lane2``'s
``win_rsp_row[3]``, and 527 top-side hold shares lie under 0.1 ns. The top
reaches ``u_lane2``'s ``disp_tag[6]``, ``disp_x[2]`` and eleven
``win_rsp_data`` pins, and takes ``u_lane3``'s ``scan_out[3:0]``, through a
delay cell of its own (``sg13g2_dlygate4sd1_1``), which the top's cell
changes after routing add, since the lanes' timing models do not show these
shares to the top's repair. The least setup share is +0.089 ns, on the lane
side of ``u_lane2``'s request level and column outputs. The rest of this section gives release 1.2's figures.

Every lane port is registered inside the lane, and one set of budgets holds
in all four placements. The budgets, counted from the lane's own mean clock
arrival, are given in the LK Tracker Interface, section 7.1. The flat timing
of both levels on the hand-off views checks each side of every lane pin
against them in each placement (``make lane-boundary``), and ``make
signoff`` fails when it fails. The flat slack on each placement's data
ports in run Y2 is given in the following table. The output slack of the
request level, row and column is taken against the top's bound 0.35 ns
inside the period.

=========  ========================  ===================  ===================  ===================
Lane       Lower left corner (um)    Input setup slack    Output setup slack   Hold slack, fast
=========  ========================  ===================  ===================  ===================
u_lane0    17.28, 1,629.18           +4.319 ns            +0.635 ns            +0.221 ns
u_lane1    17.28, 1,122.66           +3.488 ns            +0.538 ns            +0.214 ns
u_lane2    17.28, 576.14             +3.077 ns            +0.580 ns            +0.194 ns
u_lane3    17.28, 69.62              +2.993 ns            +0.449 ns            +0.207 ns
=========  ========================  ===================  ===================  ===================

Each side of every lane pin meets its share of the budget in all four
placements, in both modes and at both corners, on release 1.2's views. The
least margin of each placement on each side, top share and lane share, is
given in the following table, with setup at the slow corner and hold at
the fast corner.

=========  ==================  ==================  ==================  ==================
Lane       Func setup          Func hold           Shift setup         Shift hold
=========  ==================  ==================  ==================  ==================
u_lane0    +0.357 / +0.160     +0.038 / +0.089     +0.707 / +0.956     +0.038 / +0.089
u_lane1    +0.358 / +0.151     +0.016 / +0.089     +0.708 / +0.982     +0.016 / +0.089
u_lane2    +0.338 / +0.157     +0.023 / +0.087     +0.688 / +0.995     +0.023 / +0.087
u_lane3    +0.232 / +0.151     +0.040 / +0.088     +0.582 / +1.012     +0.017 / +0.088
=========  ==================  ==================  ==================  ==================

The least hold share is +0.016 ns, on the top side of ``tpl_rsp_valid`` in
``u_lane1``, and 389 top-side hold shares lie under 0.1 ns, as the base's
hold repair left them against a split that gives the top 0 ns. The least
setup share is +0.151 ns, on the lane side of ``tpl_req_level`` and
``win_req_level``. In shift mode the top's share at ``rst_n`` counts from
the core synchronizer's second flop against the shift period (section 5).

The worst lane-boundary path of each placement over all of its pins,
scan and reset included, is given in the following table for both modes,
with setup at the slow corner and hold at the fast corner, from the same
run of ``make lane-boundary``. In shift mode the setup slack is that of
the 40 ns shift clock.

=========  ============  ============  ============  ============  ============  ============
Lane       Func setup,   Func setup,   Func hold,    Shift setup,  Shift setup,  Shift hold,
           inputs        outputs       all pins      inputs        outputs       all pins
=========  ============  ============  ============  ============  ============  ============
u_lane0    +0.445 ns     +0.516 ns     +0.221 ns     +26.509 ns    +26.580 ns    +0.221 ns
u_lane1    +0.823 ns     +0.538 ns     +0.214 ns     +26.887 ns    +26.800 ns    +0.214 ns
u_lane2    +1.062 ns     +0.580 ns     +0.194 ns     +27.126 ns    +27.697 ns    +0.194 ns
u_lane3    +1.770 ns     +0.449 ns     +0.207 ns     +27.834 ns    +28.129 ns    +0.207 ns
=========  ============  ============  ============  ============  ============  ============

For the whole block, flat timing of run Y2 on the nominal extraction
(``make top-eco2-flat-timing``) gives +0.195 ns of setup at the slow corner
and +0.088 ns of hold at the fast corner in functional mode, and passes in
shift mode. On the hand-off SPEF the slow setup is +0.052 ns, on a path
inside each lane's mismatch datapath, and the top's own least is +0.203 ns.
The fast hold is +0.087 ns, at the result outputs and at the lanes' SRAM
data inputs.

9.3 Clock Insertion and Skew
----------------------------

The clock arrivals of release 2.0 are given in the following table, from
``make flat-timing`` on runs Z6 and Z12 with the hand-off SPEF of both
levels at each corner and from the two sign-off runs. The lanes' timing
models carry the gated clock's insertion in their clock tree arcs, and the
top's tree lands the lanes' registers from them as before.

======================================================  ====================  ====================  ==================
Figure                                                  Slow corner           Fast corner           Run
======================================================  ====================  ====================  ==================
``clk`` at the top's registers, flat                    2.461 to 3.095 ns,    1.003 to 1.282 ns,    Z12
                                                        mean 2.907 ns         mean 1.197 ns
Lane register means against the top's mean, flat        5 ps before to 134    21 to 89 ps after     Z12
                                                        ps after
``lite_clk`` at its registers, flat                     2.672 to 2.691 ns     1.122 to 1.135 ns     Z12
SRAM clock lead over its output registers, flat         -0.079 to 0.392 ns    -0.013 to 0.172 ns    Z12
Top port registers, spread about their mean             within 112 ps         within 54 ps          Z12, sign-off
Lane port registers, spread about their mean            within 62 ps          within 28 ps          Z6, lane sign-off
======================================================  ====================  ====================  ==================

One bank SRAM's clock arrives after its output registers' (a lead of
-0.079 ns at the slow corner), against the plan's 0.25 ns; the read path
meets setup at sign-off. The rest of this section gives release 1.2's
figures.

The clock arrivals that the top and the lanes meet are given in the
following table. The flat figures come from run Y2's ``make
top-eco2-flat-timing`` with the extracted wires of both levels, and the
sign-off figures count only the registers of their own level. The lane's
come from its sign-off run with release 1.2's constraints, on the layout
of run S4.

======================================================  ====================  ====================  ==================
Figure                                                  Slow corner           Fast corner           Run
======================================================  ====================  ====================  ==================
``clk`` at the top's registers, flat                    2.532 to 3.049 ns,    1.119 to 1.341 ns,    Y2
                                                        mean 2.946 ns         mean 1.305 ns
Lane register means against the top's mean, flat        4 ps before to 91 ps  10 to 53 ps after     Y2
                                                        after
``lite_clk`` at its registers, flat                     2.546 to 2.552 ns     1.094 to 1.101 ns     Y2
SRAM clock lead over its output registers, flat         0.152 to 0.392 ns     0.070 to 0.178 ns     Y2
Top clock latency and skew, sign-off                    2.780 ns, 0.222 ns    1.129 ns latency      Y2, sign-off
Top port registers, spread about their mean             within 53 ps                                Y2, sign-off
Lane clock latency and skew, sign-off                   1.272 ns, 0.151 ns    0.524 ns latency      S4, lane sign-off
Lane port registers, spread about their mean            within 83 ps                                S4, lane sign-off
======================================================  ====================  ====================  ==================

The lanes' register means lie within the bound of 0.15 ns of the top's
mean that the LK Tracker Specification, section 10, sets at both corners.
The bank SRAM clocks lead their output registers by a planned 0.25 ns and
at most 0.5 ns. The lead is set by a step of the top's clock tree script,
which hangs each pair's SRAM leaf buffer on the higher branch whose arrival
comes nearest the planned lead.

9.4 Static IR Drop
------------------

The 3% static drop allowed on each rail is shared between the levels, since
their drops add. The shares and the measured drops are given in the
following table.

=====  =======  ==============================  ==================  ===================================
Level  Share    Measured drop                   Run                 Supplies in the check
=====  =======  ==============================  ==================  ===================================
Lane   1.0%     VDD 0.032%, VSS 0.029%          S4, lane sign-off   ideal, at the lane's TopMetal1
                                                                    pins
Top    2.0%     VDD 0.44% (5.34 mV),            Y2, sign-off        ideal, at both ends of each
                VSS 0.20% (2.44 mV)                                 TopMetal2 stripe
=====  =======  ==============================  ==================  ===================================

10. Not Run and Estimates
=========================

The following were not run, or rest on estimates.

* The flow writes one SPEF a level from the kit's extraction rules, which
  are nominal only. The sign-off command takes the slow and fast corners as
  that capacitance times 1.12 and 0.88, and the hand-off SPEF of each
  corner carries the same scale.
* The top's sign-off times the lanes by their timing models. Flat timing
  of both levels is the project's own check (section 9.2).
* The timing models cannot carry the bound on ``rst_n`` and
  ``lite_rst_n``, because it leaves out the clock latency, so the hand-off
  SDC restates it (section 5).
* The trial global route of run F1 counts 10,301 tracks over capacity,
  which the detailed route clears with no violation. The overflow stands in
  the pending list.
* The IR drop is static, with ideal supplies at the feed points. Current
  density and electromigration were not judged, and the chip's own grid
  resistance is not included.
* The power comes from the workload run without cell delays, so glitch
  power is left out.
* The DRC did not check density, and no metal fill was added. The SRAMs are the
  kit's black boxes in DRC and LVS, and the lanes were checked in the lane's
  own sign-off run of F1.
* Crosstalk was not analyzed, and the top's router did not buffer against
  it.
* Only the shift mode of scan is constrained. Capture at speed and pattern
  generation were not run, and equivalence was proven with ``scan_en`` and
  ``test_mode`` at 0. Crossings were not searched in shift mode.
* No chip-level run was made: no pad ring, chip grid or chip-level timing.
