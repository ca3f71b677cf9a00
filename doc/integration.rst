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
Specification and the LK Tracker Interface. Every figure below names the run
that made it: C4 for the top and L9 for the lane, both signed off with
SIGNOFF PASS on the RTL frozen at commit adeae4d.

The main figures of the block are given in the following table.

====================================  ====================================  ====
Figure                                Value                                 Run
====================================  ====================================  ====
Outline                               3,233.76 x 2,156.00 um (6.97 mm2)     C4
Core inset from the outline           17.28 um west and east, 15.12 south,  C4
                                      20.30 north
Lane outline, four placements         1,308.00 x 506.52 um, orientation R0  L9
Synthesized cells, top                33,789                                C4
Synthesized cells, one lane           21,670                                L9
SRAMs                                 16 of 512 x 64 and 3 of 256 x 32 at   C4
                                      the top, one 256 x 32 in each lane
Setup slack, slow corner, sign-off    +0.159 ns                             C4
Hold slack, fast corner, sign-off     +0.136 ns                             C4
Power, workload, typical corner       110.2 mW                              C4
====================================  ====================================  ====

2. Views
========

The views are built into ``build/`` by ``make views``, which is being
written, and the LEF and Liberty are committed under ``views/``. The views
and the targets that build them now are given in the following table.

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

The SDC files of ``constraints/`` source the sign-off command's helper
(``/opt/signoff/sdc.tcl``), which places every port budget at the mean clock
arrival of the block's registers (section 9.1).

3. Pins
=======

Every signal pin lies on the die edge next to the logic that it serves. The
pins of each edge are given in the following table, with the span that they
take in run C4. Their budgets are given in section 9.1.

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
setup and 0.20 ns for hold. In the flat timing of run C4 the worst
fast-corner hold path of the block runs from ``lite_clk`` to ``clk`` in
``lk_regs`` and keeps +0.109 ns with the 150 ps included, so a larger pin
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
pin edge to its effect at a port is four cycles. Both resets must be held
deasserted in shift mode.

6. Scan
=======

The block has 20 scan chains, each with its own ``scan_in`` and
``scan_out`` pin on the south edge. The chains of run C4's routed netlist,
as ``make top-scan-flush`` traced them, are given in the following table.

==================  ===========  ============  ====================
Chains              Level        Clock         Length (flops)
==================  ===========  ============  ====================
0, 1, 2             top          ``clk``       1,955, 1,955, 1,954
3                   top          ``lite_clk``  176
4 + 4k to 7 + 4k    lane k       ``clk``       1,218, 1,220, 1,220,
                                               1,220
==================  ===========  ============  ====================

Every chain holds an even number of inverting stages, so a bit leaves its
chain as it entered. The longest chain takes 1,955 shift cycles, 78.2 us at
25 MHz, and the flush of run C4 passes on all 20 chains. In shift mode the
tester sets ``scan_en`` and ``test_mode`` to 1 and holds both resets
deasserted. ``test_mode`` then opens every clock gate and makes every reset
synchronizer and reset copy pass its pin, and the 22 flops of these are not
in any chain. In functional mode ``scan_en`` and ``test_mode`` must be 0.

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
levels) takes 110.2 mW at the typical corner in run C4, each lane counted at
the 15.74 mW of run L9. Leakage is 0.016 mW.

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
drop figures assume no chip wire above it. In run C4 the top's signal wires
run 0.87 m on Metal2, 1.41 m on Metal3, 1.17 m on Metal4, 1.95 m on Metal5
and 0.39 m on TopMetal1.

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

Every lane port is registered inside the lane, and one set of budgets holds
in all four placements. The budgets, counted from the lane's own mean clock
arrival, are given in the LK Tracker Interface, section 7.1. The flat timing
of both levels on the hand-off SPEF checks each side of every lane pin
against them in each placement (``make lane-boundary``). The flat slack on
each placement's data ports, of lane run LB3 in top run CB3, is given in the
following table. The output slack of the request level, row and column is
taken against the top's bound 0.35 ns inside the period.

=========  ========================  ===================  ===================  ===================
Lane       Lower left corner (um)    Input setup slack    Output setup slack   Hold slack, fast
=========  ========================  ===================  ===================  ===================
u_lane0    17.28, 1,629.18           +2.998 ns            +0.289 ns            +0.279 ns
u_lane1    17.28, 1,122.66           +3.115 ns            +0.275 ns            +0.292 ns
u_lane2    17.28, 576.14             +2.174 ns            +0.318 ns            +0.212 ns
u_lane3    17.28, 69.62              +2.012 ns            +0.278 ns            +0.264 ns
=========  ========================  ===================  ===================  ===================

For the whole block, the same pair's flat timing on the nominal extraction
(``make flat-timing``) gives +0.236 ns of setup at the slow corner and
+0.109 ns of hold at the fast corner in functional mode, and passes in shift
mode. On the hand-off SPEF the slow setup is -0.150 ns, on paths inside the
top (run record "Lane port budgets", section 5).

9.3 Clock Insertion and Skew
----------------------------

The clock arrivals that the top and the lanes meet are given in the
following table. The flat figures come from run C4's ``make flat-timing``
with the extracted wires of both levels, and the sign-off figures count
only the registers of their own level.

======================================================  ====================  ====================  ====
Figure                                                  Slow corner           Fast corner           Run
======================================================  ====================  ====================  ====
``clk`` at the top's registers, flat                    2.413 to 2.714 ns,    1.055 to 1.212 ns,    C4
                                                        mean 2.541 ns         mean 1.133 ns
Lane register means against the top's mean, flat        101 to 172 ps before  22 to 63 ps before    C4
``lite_clk`` at its registers, flat                     2.308 to 2.318 ns     1.010 to 1.018 ns     C4
SRAM clock lead over its output registers, flat         -0.278 to +0.098 ns   -0.084 to +0.058 ns   C4
Top clock latency and skew, sign-off                    2.401 ns, 0.296 ns    0.983 ns latency      C4
Top port registers, spread about their mean             within 87 ps                                C4
Lane clock latency and skew, sign-off                   1.185 ns, 0.119 ns    0.487 ns latency      L9
Lane port registers, spread about their mean            within 65 ps                                L9
======================================================  ====================  ====================  ====

The SRAM clocks may lead their output registers by up to 0.5 ns by plan,
and no lead is set after the tree. The read paths pass without one because
the output registers stand at the SRAM pins.

9.4 Static IR Drop
------------------

The 3% static drop allowed on each rail is shared between the levels, since
their drops add. The shares and the measured drops are given in the
following table.

=====  =======  ==============================  ====  ===================================
Level  Share    Measured drop                   Run   Supplies in the check
=====  =======  ==============================  ====  ===================================
Lane   1.0%     0.035% (0.42 mV), worst rail    L9    ideal, at the lane's TopMetal1
                                                      pins
Top    2.0%     VDD 0.54% (6.45 mV),            C4    ideal, at both ends of each
                VSS 0.19% (2.28 mV)                   TopMetal2 stripe
=====  =======  ==============================  ====  ===================================

10. Not Run and Estimates
=========================

The following were not run, or rest on estimates.

* ``make views`` is being written, so the top LEF, the top Liberty and the
  SPEF of each corner do not yet exist, and no Liberty view of either level
  is compared against its layout by the sign-off command.
* The flow writes one SPEF a level from the kit's extraction rules, which
  are nominal only. The sign-off command takes the slow and fast corners as
  that capacitance times 1.12 and 0.88.
* The slack of each lane placement is not yet recorded (section 9.2).
* No clock lead is set on the SRAMs, and the trial global route of run C4
  still counts overflow that the detailed route clears. Both stand in the
  pending list.
* The IR drop is static, with ideal supplies at the feed points. Current
  density and electromigration were not judged, and the chip's own grid
  resistance is not included.
* The power comes from the workload run without cell delays, so glitch
  power is left out.
* The DRC did not check density, and no metal fill was added. The SRAMs are the
  kit's black boxes in DRC and LVS, and the lanes were checked in their own
  run (L9).
* Crosstalk was not analyzed, and the top's router did not buffer against
  it.
* Only the shift mode of scan is constrained. Capture at speed and pattern
  generation were not run, and equivalence was proven with ``scan_en`` and
  ``test_mode`` at 0. Crossings were not searched in shift mode.
* No chip-level run was made: no pad ring, chip grid or chip-level timing.
