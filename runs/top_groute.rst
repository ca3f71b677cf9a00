.. ---------------------------------------------------------------------------
.. top_groute.rst : the top's global-route capacity against the detailed route
.. ---------------------------------------------------------------------------

Top global route: capacity against the detailed route
=====================================================

1. Runs
-------

Run C4's trial global route (stage 3_groute, from its placement) counts
6,289 tracks over capacity, and the route stage's own global route, from
C4's clock tree, counts 9,855, while C4's detailed route ends with no
violation. The runs of this record measure where the overflow sits, what
the global route's capacity is against the tracks that C4's detailed route
fills, and route the top again with the capacities changed. Every run
starts from C4's saved databases (no placement or clock tree was rerun)
at four threads. G0 is C4's trial global route again, with the same
figures as at eight threads. G1 to G4 change only the top's layer shares
(the share of each layer's tracks that the global route leaves out), as
the following table lists. G3 and G4 also ran the route stage from C4's
clock tree.

====  ======  ======  ======  ======  =========
Run   Metal2  Metal3  Metal4  Metal5  TopMetal1
====  ======  ======  ======  ======  =========
G0    0.40    0.30    0.10    0.15    0.10
G1    0.40    0.30    0.10    0.15    0
G2    0.40    0.30    0       0       0
G3    0       0       0       0       0
G4    0       0       0       0.15    0
====  ======  ======  ======  ======  =========

The per-gcell comparisons in section 3 come from a scratch count of the
free tracks of each layer and gcell edge (tracks less macro obstructions,
supply stripes and their vias, spacing added), of the route guides of each
global route and of the wires of C4's routed DEF (stage 5_route) that
cross each edge. The count is an estimate of the router's capacity: its
totals lie within 1% (TopMetal1) to 9% (Metal2) of the router's own
resource figures, and its usage totals within 3%.

2. Overflow by layer and region
-------------------------------

The router's overflow of the trial global route by layer is given in the
following table.

==========  ======  ======  ======  ======  ======
Layer       G0      G1      G2      G3      G4
==========  ======  ======  ======  ======  ======
Metal2      1,915   1,305   1,070   0       0
Metal3      710     975     767     0       0
Metal4      1,129   812     0       0       0
Metal5      599     475     0       0       100
TopMetal1   1,936   0       0       0       0
Total       6,289   3,567   1,837   0       100
==========  ======  ======  ======  ======  ======

The same overflow by region and direction (``make top-congestion``) is
given in the following table. Upright overflow over the bank columns is
TopMetal1 alone, since the SRAMs block Metal1 to Metal4.

==========================  ======  ======  ======  ======  ======
Region                      G0      G1      G2      G3      G4
==========================  ======  ======  ======  ======  ======
Lane column, horizontal     175     178     47      0       25
Spine, upright              3,221   2,050   999     0       0
Spine, horizontal           89      57      36      0       2
Current frame, upright      1,491   65      71      0       0
Current frame, horizontal   782     1,141   677     0       63
Previous frame, upright     268     2       0       0       0
Previous frame, horizontal  263     74      7       0       10
==========================  ======  ======  ======  ======  ======

The spine's upright overflow lies between y = 650 and 1,100 um, where the
read scheduler stands and the p2 channel opens, and the horizontal
overflow at the mouths of the p1 and p2 channels and in the row-stream
channel between ``u_lane1`` and ``u_lane2``. The route stage's first
global route gave 9,855 at C4's shares (Metal2 2,624, Metal3 2,313,
Metal4 1,327, Metal5 916, TopMetal1 2,675), 0 at G3's and 364 at G4's, all
of G4's on Metal5 and 300 of it in the p2 channel.

3. Cause
--------

Most of the overflow comes from the layer shares, which are set for
crowded cell rows and leave the global route short of what the detailed
route fills at the top. C4's detailed route, clean at G0's shares, put
more wires across a gcell edge than the shares left (by the scratch count
of section 1) at the numbers of edges given in the following table.

==========  =============  ======================  =====================
Layer       Share in C4    Edges over, at C4's     Edges over, at
                           share                   share 0
==========  =============  ======================  =====================
Metal2      0.40           1,971                   1
Metal3      0.30           3,380                   21
Metal5      0.15           653                     50
TopMetal1   0.10           15,157                  0
==========  =============  ======================  =====================

TopMetal1 loses most. A 7.2 um gcell holds two or three of its tracks at
the 3.28 um pitch, and the router rounds the capacity down after the
share, so 10% leaves one track of two: 1,130 of C4's upright overflow
edges over the current-frame banks had a capacity of 1, and the spine's
upright overflow skips every fifth gcell column, where a third track
raises the capacity to 2. C4's detailed route laid both tracks at 4,038
of the 7,117 two-track edges in the spine. On Metal2 the detailed route's
use did not follow cell density: in spine gcells from 0% to over 80%
filled with cells its 99th percentile was 12 to 13 of 15 tracks, and it
reached 14 or 15. Metal4 is routed at its rule pitch of 0.415 um off the
0.48 um tracks (64,760 of C4's 68,472 upright Metal4 segments), 17 a
gcell, of which the 0.1 share left 15, and the detailed route laid 16 to
18 at 1,367 spine edges.

The other candidates were checked and hold. TopMetal1's tracks stand at
its width and spacing of 1.64 um each (the technology LEF's pitch of
2.28 um cannot be filled), and 6,884 of C4's 6,886 upright TopMetal1
segments lie on them. The lane's abstract blocks Metal1 to TopMetal1 over
the whole lane, as the rule that the top never routes over a lane asks,
so its own 2.28 um grid does not reach the top. The SRAMs block Metal1 to
Metal3 and, with their supply pins, nearly all of Metal4, and the
detailed route put no wire there either. The via stacks from the Metal1
rails to each TopMetal1 stripe, 3 um wide at every rail, block the Metal2
and Metal4 tracks under them, and the router counts them as blockages.
The gcell columns under the stripes (every 50 um in the spine) had an
upright capacity of 12 to 17 against 26 elsewhere, yet C4's detailed
route laid up to 28 upright wires in the one under the westmost stripe,
so there too the shares, not the stacks, set the shortfall. The lanes'
pins, every other
Metal3 track on their east edges, showed no overflow of their own; the
lane column's overflow is in the row-stream channel.

4. Detailed routes of G3 and G4
-------------------------------

G3's capacities reach zero overflow in both global routes, but its
detailed route did not converge. Its violations fell from 18,868 after
the first pass to 188 after the fifth, then stayed between 38 and 242,
and it ended after 1,839 s with 38 shorts (34 on Metal5, 4 on TopMetal1)
between y = 875 and 1,045 um over the current-frame column, along the pin
edges of ``u_bank_cur_p2``'s two banks, on the banks' data outputs and
their neighbours. G4 returned Metal5 to its share of 0.15 and ended after
1,229 s with 14 Metal5 faults (10 shorts) at the same pin edges. In both
the stage stopped when extraction refused the shorts, so neither saved a
database or reported timing. The stages took 1,858 s and 1,260 s. C4's
detailed route, at eight threads, took 226 s to 0 violations.

The gcell rows that straddle the p2 pin edges show the limit. There C4's
detailed route filled 991 and 949 of 1,853 free Metal5 tracks (about
half, at most 13 to 15 of 17 on an edge), against 77 to 86% in the rows
inside the channel, where it filled every Metal3 and Metal5 track at some
edges. G3's global route asked 1,355 and 1,336 there. The SRAMs' Metal2
pins, the supply straps over their periphery and the drops from
TopMetal1 trunks meet in these rows, and a layer's share, uniform over the die, cannot hold that. C4's
own global route asked as much of these rows, so the rows alone do not
explain why C4's detailed route converged and G3's and G4's did not. The
settings that failed share TopMetal1 at 0 and Metal2 to Metal4 at 0, and
no route was made with TopMetal1 alone.

5. Outcome
----------

Three settings that follow the measurement (G1 and G2 in steps, G3 at
every free track) and G4 miss. G3 reaches 0 at both global routes but
does not route clean, so its capacities are not true at the p2 pin edges,
and G4 leaves 100 and 364 there. The top keeps C4's shares, whose route
is clean, and the pending list keeps ``top_groute_overflow`` with C4's
figure. Changes that follow from this record, untried:

- a route of G1 alone, to show whether TopMetal1 at 0 routes clean;
- a region adjustment of Metal5 (and Metal3) on the gcell rows along each
  bank's pin edge, about half their tracks by C4's detailed route, with
  the other layers at G3's shares;
- fewer wires into the p2 channel's mouth, which is a placement change.

A global route without overflow writes no congestion report, so
``make top-congestion`` mapped the report of the run before. The top's
global-route hooks now remove the old report, and the map takes the
router's total from the log, reading a missing report as no records only
where that total is 0. The route stage of the final flow, whose only
change is that removal, was not run again, and no sign-off was run.

6. Region shares at the bank pin edges
--------------------------------------

The second untried change was then made on the top placed by design
(runs/top_row_stream_clocks.rst): every layer at its free tracks, as in G3,
and a share on Metal3 and Metal5 in a 14.4 um band along each bank SRAM's
pin edge (``bank_pin_edge_adjustment`` in flow/lk_tracker/setup.tcl, called
from the global-route hooks in the runs below only). The following table
gives the results against the same placements with the top's own shares.

=====  =========  ====================  ========  =========  ==============  ==================
Run    Placement  Shares                Trial     Route      Detailed route  Setup at the route
                                        overflow  stage's                    stage (ns)
=====  =========  ====================  ========  =========  ==============  ==================
D11    D9's       the top's             6,896                0               +0.136
E1     D9's       0, bands 0.5          565       415        0               +0.197
D12    D12's      the top's             7,112                0               +0.270
E2     D12's      0, bands 0.35         308                  0               -0.256
E3     D12's      0, bands 0.5          500                  4 shorts        not extracted
=====  =========  ====================  ========  =========  ==============  ==================

All that remains lies in the bands, horizontal, at the mouths of the p1 and
p2 pin channels, where the writer's pair-row buffers, the return segments
and the bank reads enter. E1 routed clean with less than a tenth of the
overflow, but on the final placement the same setting left four shorts
after the repair round's reroute of 1,513 nets (E3), and a smaller band
share cost 0.5 ns of setup (E2, u_row_writer.held to
u_read_sched.tpl_tag[34]): at these capacities the global route sends wires
through rows that the detailed route then detours. The top therefore keeps
its own shares, and ``top_groute_overflow`` stays open with E1's 565 as the
best figure of a clean route. Runs E1 to E3 ran in scratch copies of the
flow, at eight threads.
