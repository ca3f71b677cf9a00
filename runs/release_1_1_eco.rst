.. ---------------------------------------------------------------------------
.. release_1_1_eco.rst : spare bases and the metal-only ECO of release 1.1
.. ---------------------------------------------------------------------------

Release 1.1: spare bases and the metal-only ECO
===============================================

1. Bases with spares
--------------------

Release 1.1 keeps the RTL of release 1.0 (commit adeae4d) in both bases
and adds spare clusters to both levels (LK Tracker Specification, section
9.1). The spares are placed after the setup repair of placement, every
input on a tie net of its cluster and every output open. The bases were
built four times before they were frozen, as the following table gives.

====  ==========================================  =============================================
Run   Change                                      Result
====  ==========================================  =============================================
S1    spares at both levels                       lane sign-off: the netlist readers stopped on
                                                  a tie cell and its net of one name, and 180
                                                  tie nets read as unannotated
S2    tie nets named apart                        lane SIGNOFF PASS (31 checks); top failed
                                                  ``slack``: the lane view's minimum period
                                                  7.93741 ns against 7.936 ns (-0.0014 ns)
S3    lane setup repair 0.1 ns past zero          lane SIGNOFF PASS (30 checks, with
                                                  ``--record``); top failed ``levels`` only,
                                                  which read the lane's earlier report
S4    stronger bypass mux on three lane reset     the frozen bases, section 2
      pins (hand-off SPEF: lane recovery
      budget missed by 0.012 ns)
====  ==========================================  =============================================

In S2 the spares moved the lane's placement enough that its worst internal
path, ``u_mismatch.diff[4]`` to ``u_mismatch.product_y[21]``, kept only
+0.0016 ns in the view session at the slow corner, where the wire
capacitance is 12% above the flow's extraction. The view then gave the top a
minimum period above the clock's. A setup margin of 0.1 ns in the lane's
repair took the view's minimum period to 7.885 ns. The spares' own figures,
from the floorplan checks of S4, are given in the following table.

=====  ========  ======  ==========  ========  ====================================
Level  Clusters  Cells   Area (um2)  Share     Largest register distance
=====  ========  ======  ==========  ========  ====================================
Lane   20        680     7,911       1.60%     168.6 um (bound 180)
Top    28        952     11,075      1.53%     271.3 um (bound 300)
=====  ========  ======  ==========  ========  ====================================

Both checks were seen failing on a layout without spares (the floorplan
stage's DEF): no cluster, a share of 0% and no distance at either level.
The scan flush first failed on the spares, with 214 scan flops in no chain;
it now leaves out a flop whose clock pin is tied, and counts those apart
(216 at the top with the lanes).

2. Frozen bases against release 1.0
-----------------------------------

The frozen bases are run S4 at commit 0a68580, eight threads, whose lane
is S3's. The lane and
the top were each given whole to the sign-off command with ``--record``.
Their figures against run F1 are given in the following table.

=========================  =================  =================  ==================  ==================
Figure                     Lane F1            Lane S4            Top F1              Top S4
=========================  =================  =================  ==================  ==================
Verdict                    SIGNOFF PASS (30)  SIGNOFF PASS (30)  SIGNOFF PASS (31)   SIGNOFF PASS (30)
Setup slack (ns)           +0.255             +0.283             +0.214              +0.106
Hold slack (ns)            +0.123             +0.106             +0.109              +0.109
Cells (command's count)    21,693             21,693             33,808              33,858
Cell area (um2)            503,603            514,656            771,931             780,300
IR drop VDD / VSS          0.026% / 0.022%    0.032% / 0.029%    0.50% / 0.21%       0.44% / 0.20%
Power (mW)                 15.72              15.86              110.2               110.8
=========================  =================  =================  ==================  ==================

The command's cell count is the synthesized netlist's, which the spares do
not change at the lane. The top was synthesized again against the lane's
new timing view, which gave 50 more cells. The top's setup slack fell from
+0.214 to +0.106 ns with the spares' disturbance of its placement. The top's
run counts 30 checks against F1's 31, since its rebuilt check moved to the
ECO's configuration, whose layout the committed views now come from
(section 4). Flat timing on the flow's extraction gives the S4 top +0.195 ns
setup and +0.087 ns fast hold (F1 +0.179 and +0.108). ``make lane-boundary``
on the hand-off SPEF of S4 fails, where F1 passed, as section 6 gives.

3. The change list
------------------

The change of release 1.1 (LK Tracker Interface, section 6.1) stands in
eco/release_1_1.patch. scripts/eco_changes.py writes the metal-only change
list eco/lk_tracker.changes from the frozen top's final netlist and DEF. It
finds each net that the change taps by its function: every net in the
input cone of a named register is evaluated on 512 random register and
port values in three rounds and compared with the equation, and the first
match that has room for one more load under the library's fanout limit of
8 is taken. Spares come from the nearest cluster that still has them. The
list of S4 makes 45 nets touched by 47 connections, for the equations in
the following table.

================================  ======================================================  ==============
Equation                          Gates                                                   Spares
================================  ======================================================  ==============
reject_d = fire & d35 & d34       OR2 of the inverted status bits, NOR2 with the          cluster 05
                                  inverted handshake (the nets that ``lost_event``'s own
                                  gate reads)
reject_event <= reject_d          spare scan flop on a leaf of the reorder buffer         cluster 05
                                  (``lost_event``'s own leaf has eight sinks), with a
                                  reset copy of the reorder buffer
repeat reject_event               four spare buffers, each within 1,000 um of the         05, 03, 14, 24
                                  last, to the counters
hold = flag | reject_event        OR2                                                     cluster 22
flag_d = clear ? reject : hold    MUX2, select on the clear event behind the              cluster 22
                                  ``lite_clk`` hold buffers of ``lat_clear``'s input
rejected_seen <= flag_d           spare scan flop on leaf 390 of the counters, with the   cluster 22
                                  counters' reset copy
read 3 = read 3 | STATUS & flag   A21OI on the STATUS decode, the flag and the old bit,   cluster 27
                                  and an inverter
read 1 = read 1 | ID              OR2 on the old bit and the ID decode                    cluster 27
read 0 = read 0 & !ID             the ID decode's input of the bit-0 mux moved to a       tie net of 22
                                  spare tie net (held at 0)
================================  ======================================================  ==============

The event flop is the twin of ``lost_event``: it samples the same
handshake and status bits in the same cycle, so the flag and LOST_COUNT take
a rejected result on one edge, and its input stays short from
``m_res_tready``'s 3.6 ns input delay. It therefore sits on a leaf of the
reorder buffer beside ``lost_event`` rather than on the counters' leaf. The
flag flop, whose clear comes from ``lite_clk``, is on a counters' leaf.
Each new flop joins a ``clk`` chain in front of a flop of its own leaf
(``u_reorder.buffer_data[0][19]`` and ``u_read_sched.age_new[2][1]``), so
chains 0 and 2 grow from 1,955 and 1,954 to 1,956 and 1,955 flops.

The first list on S4 tapped the event flop's output straight from the
cluster beside the reorder buffer to the counters, and the sign-off
command's electrical check failed on it: 484 fF on the flop's output
against a limit of 300 fF, and a slew of 3.03 ns at the mux and OR inputs
against 2.51 ns. The list now repeats the event with four spare buffers,
which the generator takes at clusters that each bring it closer to the
counters and lie within 1,000 um of the one before.

The bound on rerouted nets is the 45 touched nets and the neighbours that
the detailed route detours. The route of this list detours 43, 88 in all,
and repeats exactly at eight threads (two runs gave the same DEF), so the
goal is 88. Earlier lists on S2 to S4 rerouted 38 to 41 nets, and 188 on
the first base, whose route ran 264 s against 1 to 6 s for the others.

4. The ECO stage
----------------

flow/lk_tracker/eco.tcl reads the final top with fill, applies the list,
destroys the wires of the touched nets only, routes them incrementally with
the top's layer shares and hooks (congestion allowed, a deadline of 1,200
s), and writes 7_eco. It calls no repair, placement or filler command. It
fails on any router marker, antenna violation or unrouted net. The run on
S4 (X5, the list with repeaters) gave the figures in the following table.

================================  ==========================================
Figure                            X5
================================  ==========================================
Connections, nets touched         47, 45
Detailed route                    2 s, 0 markers
Antenna violations, unrouted      0, 0
Frozen check                      PASS: pins, pin order, outline, placement
                                  and base layers unchanged, TopVia2 and
                                  TopMetal2 unchanged
Cells added, removed, resized,    0, 0, 0, 0, 88
moved, nets rerouted
Layers with new or removed        Metal1 (pin landings), Metal2, Metal3,
segments                          Metal4, Metal5, TopMetal1
Equivalence with the patched RTL  proved (make eco-equivalence), and not
                                  equivalent to release 1.0's RTL at
                                  ``s_axil_rdata[0]``, as expected
Scan flush                        PASS on all 20 chains
================================  ==========================================

The ECO'd top was then given whole to its own sign-off configuration,
which includes the top's locked limits, the [frozen] table, the goals and
the two planted faults, with ``--record``. It took 39 minutes, and its
verdict line reads as follows.

::

    SIGNOFF PASS lk_tracker_eco: 33 passed; not applicable: record

Its setup slack is +0.106 ns and its hold slack +0.109 ns, as the base's;
IR drop VDD 0.44% and VSS 0.20%; power 110.8 mW; and 33,859 synthesized
cells in the patched RTL's synthesis, one more than the base's. The DRC
deck ran all 862 rules with no marker, LVS passed, equivalence and the
RTL check passed against the patched RTL, the bench, coverage and mutants
passed on the patched copy (27 of 30 killed, survivors 1, 17, 28, 101,
106 and 114 as before), and both faults failed the bench.

The segments were counted by comparing the routed nets of the two DEF files.
doc/eco_top.png shows the change's wires alone over the routed top. The
longest is the repeated event, which runs west along the south strip,
north through the column between the two bank columns past the repeaters
at clusters 14 and 24, and along the pin channel of pair 0 to the
registers at the spine's north end.

5. Timing after the ECO
-----------------------

The ECO stage reads the base's SPEF before the change and its own
extraction after it, at the slow and fast corners of the functional mode.
The figures are given in the following table.

==============================================  ==========  ==========
Path                                            Base S4     ECO X5
==============================================  ==========  ==========
AXI4-Lite read data registers, setup (ns)       +4.048      +3.610
AXI4-Lite read data registers, hold (ns)        +0.258      +0.258
Lane ``res_gnt`` pins, setup (ns)               +6.388      +6.388
Lane ``res_gnt`` pins, hold (ns)                +0.204      +0.204
New paths through the change's nets, setup      -           +2.307
New paths through the change's nets, hold       -           +0.190
Flat timing, func setup / fast hold (ns)        +0.195 /    +0.195 /
                                                +0.087      +0.089
Flat timing, shift                              passes      passes
==============================================  ==========  ==========

The routed-level exit rules (``make top-eco-route-check``) pass in both
modes at both corners. The lane-boundary figure of release 1.0 (+0.019 ns
hold at ``res_gnt``, ``u_lane0``, top side, fast) is a budget share from
``make lane-boundary``. On S4 the top's share at that pin is +0.038 ns and
the least top-side hold share at any lane input is +0.016 ns
(``tpl_rsp_valid``, ``u_lane1``), fast corner. ``make lane-boundary`` ran on
S4 with the ECO's views only; the ECO stage's reading of the ``res_gnt``
pins, in the table above, is the same before and after the change, which
touches no lane net.

6. Open and not run
-------------------

``make lane-boundary`` fails on S4 with the ECO's views. On S3 it failed
with the base's views and the ECO's alike, by 0.012 ns at a lane's reset
recovery, which the stronger mux of S4 removed. On the
hand-off SPEF the functional slow session misses setup by 0.156 ns at three
``u_regs.cfg_*`` registers, where the load enable from
``u_scheduler.busy`` crosses an inverter of the repair (``rebuffer10724``,
0.23 pF, 1.70 ns). The shift slow session's lane input budget misses at the
``rst_n`` pins of ``u_lane0`` and ``u_lane1`` (top share -0.760 and -0.468
ns against a lane share of 8.6 ns). Both stand in the pending list. The
sign-off command's own timing of S4 and X5 passes (sections 2 and 4).

The lane's ECO file was tried once on a copy of the lane base (make
lane-eco-trial), with a one-gate change list (a spare buffer takes one load
of a window pixel register). It routed in under a second with no marker,
and its frozen check passed with no cell added or moved and 3 nets
rerouted. The released lane carries no change. Density fill and a
crosstalk analysis were not run.

7. Release runs
---------------

The release bars of the sign-off command were run on the lane of S4 and on
the ECO'd top of X5, each into a folder of its own, at commit c20b87d. Both
passed, with the record check within 2% of runs/signoff.csv. As at release
1.0, the release runs leave out the kit's extra DRC rules for a layout of
over 10,000 cells, which the whole runs of section 2 and 4 ran in full (862
rules, no marker). Their runs are given in the following table.

==============  ==================================================  ============  ========
Level           Command                                             Verdict       Time
==============  ==================================================  ============  ========
lk_lane         ``signoff run signoff/lk_lane.toml --release``      SIGNOFF PASS  14 min
                                                                    (31 checks)
lk_tracker_eco  ``signoff run signoff/lk_tracker_eco.toml           SIGNOFF PASS  26 min
                --release``                                         (34 checks)
==============  ==================================================  ============  ========

The verdict lines read as follows.

::

    SIGNOFF PASS lk_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lk_tracker_eco: 34 passed

``make signoff`` ran on a clean checkout of commit c9b08f9 outside the
project folder, whose runs/signoff.csv was brought to commit c20b87d (the
ECO's recorded figures, the only change) before its sign-off steps. It
rebuilt both bases, applied the patch and the ECO, ran every project check
of the target and the sign-off command whole on the lane, the top and the
ECO'd top, and exited 0 after 89 minutes, while other sign-off runs shared
the machine. Its layouts equal those of this record (the final DEF of the
lane and the top and the ECO's DEF are the same files), and its verdict
lines read as follows. The lock check has no locked limits to compare
outside the project folder.

::

    SIGNOFF PASS lk_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS lk_tracker: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS lk_tracker_eco: 33 passed; not applicable: lock

