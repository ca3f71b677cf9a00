.. ---------------------------------------------------------------------------
.. top_congestion.rst : where the top's global route overflows, and why
.. ---------------------------------------------------------------------------

Top congestion: buffers, tracks, placement and the spine's width
================================================================

1. Runs
-------

All runs take the top RTL of commit 1aaa051 and the routed lane of run L6
through floorplan, placement and global route (stage 3_groute), on the
outline of run T3 (3,233.76 x 2,156.00 um, spine 209 um) unless the table
says otherwise. Each run changes the flow of the run named in its second
column. The runs F to S were made in scratch copies of the repository; the
changes that were kept are in the flow from the commit that adds this
record, and T4 and T5 are the repository's own builds of them. X1 and X2
ran on a lane rebuilt at four threads. Overflow is the
global router's total over its adjusted capacity; from run H on the layer
adjustments leave the router more tracks, so overflow before and after H
measures the same layout against different capacities. The mid cut counts
the upright wires at the spine's mid height against the free tracks
(flow/lk_tracker/groute_post.tcl). Threads: T3b, F, F3 and T4 eight; G to J
seven; L to S four.

====  =====  ==============================================  ========  =========  ======  =========
Run   From   Change                                          Buffers   Overflow   Mid     Setup at
                                                             placed               cut     global
                                                                                  wires   route (ns)
====  =====  ==============================================  ========  =========  ======  =========
T3b   T3     the same run again on a new machine             22,852    103,288    1,490   -0.601
F     T3b    the router's noise cures off                    5,185     86,059     1,331   -1.952
F3    F      every unit in a region of its own during the    5,832     292,473    2,220   -4.182
             global placement
G     F      TopMetal1 tracks at its 3.28 um pitch,                    78,137     1,357   -2.328
             adjustment 0.1 (was 2.28 um and 0.5)
H     G      Metal2 adjustment 0.4 (was 0.65)                5,185     59,612     1,372   -1.715
I     H      regions for the row station, writer and                   113,912    1,617   -2.364
             arbiter at mid height and for the registers
             at the north end
J     H      regions for the lanes' result stations and                78,149     1,443   -1.186
             the registers
L     H      placement density 0.55 (was 0.65)                         59,464     1,283   -2.844
M     H      Metal3 adjustment 0.3 (0.5), Metal4 0.1 (0.15)  5,185     47,238     1,362   -2.007
N     M      registers on the lanes' pins held at the pins             50,024     1,298   -1.374
             during the global placement
N2    N      row writer's fan-out split by pair row                    51,562     1,265   -0.976
N3    N2     also registers one gate from a lane pin held              60,816     1,323   -1.497
O     M      spine under a 50% partial placement blockage              369,226    2,238   -12.770
P     M      row writer's fan-out split by pair row          5,717     49,532     1,287   -1.458
Q     P      return tiers and current-frame bank registers             171,482    1,862   -5.562
             in regions in their pin channels
R75   M      lane abstract 75 um narrower, spine 284 um                25,685     1,426   -4.735
R150  M      lane abstract 150 um narrower, spine 359 um               15,999     1,489   -2.642
S75   R75    row writer's fan-out split by pair row                    24,060     1,443   -0.652
S150  R150   row writer's fan-out split by pair row                    14,487     1,448   -0.941
T4    T3     F, G, M and P's changes in the repository,      5,686     49,960     1,289   -1.279
             the split on the SRAMs' pins only
V     T4     lane laid out at 1,345.92 um (75.6% starting),            27,807     1,307   -2.216
             spine 283.88 um
V2    T4     lane at 1,270.56 um (80.5%): its placement
             stops, the rows cannot hold its cells
V3    T4     lane at 1,308.00 um (78.0%), spine 321.8 um     5,682     16,360     1,382   -1.342
X1    V3     pin channels 70, 90, 90 and 70 um (80 each)               18,751     1,342   -2.906
X2    V3     pin channels 60, 100, 100 and 60 um                       25,529     1,338   -3.322
T5    T4     V3's lane and spine in the repository           5,682     16,360     1,382   -1.342
Z1    T5     lane-pin registers held at the pins (as N)                11,893     1,443   -1.083
Z2    Z1     also registers one gate from a lane pin                   19,499     1,461   -0.862
Z3    Z1     placement density 0.55 (was 0.65)                         8,412      1,341
Z4    Z1     placement density 0.75                                    11,428     1,432
Z5    Z1     placement density 0.48                                    8,570      1,328   -0.368
Z6    Z1     placement density 0.50                                    6,727      1,421   -0.409
T6    T5     Z1 and Z6 in the repository, repair round                 6,727      1,421   -0.409
             after the detailed route
T7    T6     setup margin 0.25 ns, slew repair after route
====  =====  ==============================================  ========  =========  ======  =========

A blank buffer cell was not read for that run. Run P's clock tree gave WNS +0.060 ns,
hold +0.100 ns and 7,108 buffers (T3: 13,574), T4's +0.100 ns, +0.100 ns
and 7,293, starting utilization unchanged. Its detailed route, started from that clock tree, reached
140,013 violations after the first pass and 319,705 after the second, and
was stopped; it does not converge, as in run T2.

The picture doc/top_congestion.png is run T4's overflow map, written by
``make top-congestion`` (scripts/congestion_map.py) from the global
router's report: red is horizontal overflow, green upright, grey the
macros, 8 um a pixel. The report's records sum to 44,835 of the router's
total of 49,960; the map and the region sums that the make target prints
count the records.

The lanes of V and V3 are real layouts of the lane's netlist: at 75.6% and
78.0% starting utilization both route with no violation (V3: 84.9% at the
end, setup +0.486 ns, hold +0.356 ns by the flow's own report; run L7 is
the same lane in the repository). T5's clock tree gave WNS +0.106 ns, hold
+0.100 ns and 7,252 buffers, starting utilization 62.1%, and its mid cut
carries 1,382 wires against 1,851 tracks. The detailed route of V3 (the
same flow as T5, seven threads) reached 48,513 violations after its first
pass and 97,467 after its second, and was stopped: most of them are shorts
and spacing on Metal5 and TopMetal1 over the current-frame column between
y = 750 and 1,500 um, on nets of the writer's pair-row buffers and of the
return tiers, where the channels of p1 and p2 meet the spine.

R75 to S150 do not lay out a narrower lane: they cut the routed lane's
abstract to the narrower width (pins moved with its east edge) and widen
the spine by as much, so that the die stays the same. They measure what a
wider spine is worth to the top, not whether such a lane routes.

2. Findings
-----------

Crosstalk buffers. The router's repairs buffer resets, the inputs of
hardened blocks and the wires over them against crosstalk from their
neighbours even when no sign-off aim is set. No limit of the specification
asks for that, and at the top, where most nets end at an SRAM or a lane or
run over the banks, it added about 17,000 buffers (run F). It is turned off
for the top (tools/router_settings.tcl); the lane keeps its signed-off
layout.

TopMetal1 tracks. The common track grid put TopMetal1 at 2.28 um, where
its 1.64 um width and spacing allow only every other track, so the flow
took half its capacity away. At the layer's own pitch of 3.28 um every
track is usable, 1.39 times as many (run G).

Layer shares. The shares of the common flow (Metal2 0.65, Metal3 0.5)
keep rows quick to route where cells crowd the lower layers. The spine's
upright trunks need Metal2 and Metal4 and the pin channels' mouths Metal3,
so the top keeps more of them (runs H and M). These are capacities that the
detailed router must still find; run P's detailed route shows that at
49,532 it does not.

Placement guidance made it worse in every form tried. Regions for the units
where the floorplan's table places them (F3, I, J, Q), registers held at the
lane pins (N, N3) and a partial blockage over the spine (O) each raised the
overflow. The free placement puts the row station, the writer and the
lanes' result stations near the scheduler in the south strip. From the
units' connections the likely reason is that the row station's exchanges
with the scheduler (114 bits) and the writer's sixteen-bank fan-out cost
more upright wire at mid height than the row stream's 72 bits from the west
pin cost in the south; this was reasoned from the netlist, not measured
apart. The planned places are therefore not enforced, and the top places
its units freely.

Row writer's fan-out. As one net a bit, the writer's 134 data, address and
enable nets ran upright over both bank columns on TopMetal1 (230 of the 370
nets whose route guides cross y = 1,100 um over the banks in run N, counted
by net from its global route). A buffer for each
pair row at the spine end of its pin channel takes that row's loads, so each
bit runs upright once (flow/lk_tracker/place_global_post.tcl). In P the
split also moved the next scan flop and the writer's own hold logic to the
row buffers; T4 moves only the SRAMs' pins (128 nets, 512 buffers).
TopMetal1's overflow fell from 23,017 to 12,315 (M to P), Metal2 and Metal3
took most of it, and the setup slack at global route improved by 0.5 to
4 ns. It needs no RTL change and adds no cycle.

The spine's width is the lever. Every 75 um of spine roughly halves the
overflow (M 47,238, R75 25,685, R150 15,999). The spine can grow only as
far as the lanes shrink, since the outline is fixed by 62% starting
utilization: 75 um is a lane at 76% starting utilization (now 72%), 150 um
one at 80%. Even at 359 um, 14,487 remain, most of it at the mouths of the
pin channels of p1 and p2 (run S150, make top-congestion).

3. Detailed route
-----------------

With the lane-pin registers held at their pins and a density of 0.50 (run
Z6), the detailed route converged: 13,556 violations after the first pass,
5,422, 4,265, 2,676, 185, 57, 5 and then 0, in about five minutes at eight
threads, although the global route still counted 11,641 over capacity
(the route stage's own global route). Z6's route read setup -0.923 ns on
extracted wires without a repair round, at a read sequencer's candidate
multiplexer into the read address (a weak cell driving a long wire). Run
T6 adds the repair round after the route that the lane has: 0 violations,
setup -0.093 ns, hold +0.114 ns at the flow's own extraction, and a whole
sign-off run (runs/top_first_signoff.rst). Run T7 aims its repairs 0.25 ns
past zero, since sign-off read T6's setup 0.23 ns worse than the flow, and
repairs slew and load on the extracted wires: 0 violations, setup -0.032
ns (one SRAM read path), hold +0.122 ns.

4. Next
-------

The overflow figures of section 1 no longer decide routability: the router
clears T6's and T7's. The top's open items are in signoff/pending with the
sign-off run's figures. Runs G0 to G4 measure the global route's capacity
against the tracks that C4's detailed route fills (the top global-route
record).
