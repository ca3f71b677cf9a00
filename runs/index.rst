.. ---------------------------------------------------------------------------
.. index.rst : table of layout and synthesis runs
.. ---------------------------------------------------------------------------

Runs
====

1. Table
--------

Every run is at the slow corner (slow_1p08V_125C) with 5% derates, 0.24 ns
setup and 0.05 ns hold uncertainty, four threads. Hold before the clock tree
is with ideal clocks and not yet repaired. Overflow is the global router's
total over its adjusted capacity. The table lists the runs in order.

====  =================  ==========  ========  ========  ======  ========  =======  =========  ====================
Run   Level, RTL         Stage       WNS (ns)  TNS (ns)  Hold    Overflow  DRC      Cell area  Record
                                                                                    (um2)
====  =================  ==========  ========  ========  ======  ========  =======  =========  ====================
L1    lane, P = 4        synthesis   +0.11 e                                        614,686    lane_trial_synthesis
L1b   lane, P = 2        synthesis   +0.04 e                                        510,137    lane_trial_synthesis
L1c   lane, P = 1        synthesis   +0.10 e                                        468,044    lane_trial_synthesis
L2    lane, P = 4        floorplan                                                  634,775    lane_outline
L4    lane, P = 4, wide  final       +0.344    0.000     +0.104  40        0                   lane_outline
L5    lane, 64d2581      global rt.  +0.605    0.000     -0.360  17                 462,810    lane_first_pass
L5    lane, 64d2581      final       +0.393    0.000     +0.320            0        474,373    lane_first_pass
T1    top, def7b87       placement   -0.291    -1.778    -0.596                     647,260    top_first_place
T1    top, def7b87       global rt.  -0.852    -19.179   -0.592  130,846            647,260    top_first_place
L6    lane, 64d2581      sign-off    +0.528    0.000     +0.120            0        513,366    lane_signoff
T2    top, 1aaa051       placement   -0.165    -1.302    -0.576                     670,091    top_first_route
T2    top, 1aaa051       clock tree  +0.014    0.000     +0.100                     677,007    top_first_route
T2    top, 1aaa051       global rt.  -0.264    -4.543    -0.591  129,278                       top_first_route
T2    top, 1aaa051       det. route                                        485,831             top_first_route
T3    top, 1aaa051, 62%  clock tree  -0.002    -0.002    +0.100                                top_first_route
T3    top, 1aaa051, 62%  global rt.  -0.601    -39.721   -0.537  103,288                       top_first_route
T4    top, 1aaa051, 62%  placement   +0.123    0.000     -0.341                     665,148    top_congestion
T4    top, 1aaa051, 62%  clock tree  +0.100    0.000     +0.100                     672,725    top_congestion
T4    top, 1aaa051, 62%  global rt.  -1.279    -43.494   -0.331  49,960                        top_congestion
L7    lane 64d2581, 78%  sign-off    +0.562    0.000     +0.131            0        509,710    lane_signoff
T5    top, 1aaa051, 62%  clock tree  +0.106    0.000     +0.100                                top_congestion
T5    top, 1aaa051, 62%  global rt.  -1.342    -15.833   -0.166  16,360                        top_congestion
T6    top, 1aaa051, 62%  final       -0.093    -0.116    +0.114            0                   top_first_signoff
T6    top, 1aaa051, 62%  sign-off    -0.323              +0.114            0        761,100    top_first_signoff
T7    top, 1aaa051, 62%  final       -0.032    -0.032    +0.122            0                   top_first_signoff
L8    lane adeae4d, 78%  sign-off    +0.561    0.000     +0.130            0        509,819    lane_signoff
L9    lane adeae4d, 78%  sign-off    +0.488    0.000     +0.122            0        503,835    lane_signoff
B1    top, 1aaa051, 62%  final       -0.201    -0.201    +0.113            0        684,709    top_closure
B2    top, 1aaa051, 62%  final       +0.225    0.000     +0.113            0        684,838    top_closure
C2    top, 1aaa051, 62%  final       +0.310    0.000     +0.109            0        672,623    top_closure
C3    top, 1aaa051, 62%  final       +0.135    0.000     +0.109            0        677,473    top_closure
C4    top, 1aaa051, 62%  final       +0.135    0.000     +0.109            0        677,473    top_closure
C4    top, 1aaa051, 62%  sign-off    +0.159              +0.136            0        765,954    top_closure
H1    top, adeae4d       synthesis   +0.19 e                                        553,544    top_sizing
V1    lane L9, top C4    flat        -0.181    -0.371    +0.097                                views_and_models
G0    top, 1aaa051, 62%  global rt.  -0.914    -7.873    -0.353  6,289                         top_groute
G1    top, 1aaa051, 62%  global rt.  -0.167    -0.328    -0.353  3,567                         top_groute
G2    top, 1aaa051, 62%  global rt.  -0.772    -8.663    -0.353  1,837                         top_groute
G3    top, 1aaa051, 62%  global rt.  -0.418    -2.847    -0.353  0                             top_groute
G3    top, 1aaa051, 62%  det. route                                        38                  top_groute
G4    top, 1aaa051, 62%  global rt.  -0.406    -1.832    -0.354  100                           top_groute
G4    top, 1aaa051, 62%  det. route                                        14                  top_groute
LB1   lane adeae4d, 78%  final       +0.037    0.000     +0.315                     473,783    lane_port_budgets
LB1   lane adeae4d, 78%  sign-off    +0.118              +0.128                                lane_port_budgets
CB1   top, adeae4d       final       +0.362    0.000     +0.355                     679,772    lane_port_budgets
LB2   lane adeae4d, 78%  final       +0.063    0.000     +0.332                     474,774    lane_port_budgets
LB2   lane adeae4d, 78%  sign-off    +0.151              +0.120                                lane_port_budgets
CB2   top, adeae4d       final       +0.132    0.000     +0.330                     680,538    lane_port_budgets
LB3   lane adeae4d, 78%  final       +0.177    0.000     +0.319            0        473,909    lane_port_budgets
LB3   lane adeae4d, 78%  sign-off    +0.255              +0.123                                lane_port_budgets
CB3   top, adeae4d       final       +0.220    0.000     +0.324            0        681,630    lane_port_budgets
CB3   top, adeae4d       sign-off    +0.128              +0.109                                lane_port_budgets
VB1   lane LB3, top CB3  flat        -0.150    -0.354    +0.106                                lane_port_budgets
F1    lane adeae4d, 78%  final       +0.18     0.000                       0                   release_signoff
F1    lane adeae4d, 78%  sign-off    +0.255              +0.123            0        503,603    release_signoff
F1    top, adeae4d, 62%  global rt.  -0.21     -0.55             10,301                        top_groute
F1    top, adeae4d, 62%  final       +0.21     0.000                       0                   release_signoff
F1    top, adeae4d, 62%  sign-off    +0.214              +0.109            0        771,931    release_signoff
VF1   lane F1, top F1    flat        +0.179    0.000     +0.108                                release_signoff
VF1b  lane F1, top F1    flat        +0.051    0.000     +0.106                                release_signoff
S2    lane, spares       sign-off    +0.291              +0.122            0        512,090    release_1_1_eco
S3    lane, 0.1 margin   sign-off    +0.283              +0.106            0        514,656    release_1_1_eco
S4    top, spares        final       +0.23     0.000                       0                   release_1_1_eco
S4    top, spares        sign-off    +0.106              +0.109            0        780,300    release_1_1_eco
X5    top S4 with ECO    eco         +0.23               +0.11             0                   release_1_1_eco
X5    top S4 with ECO    sign-off    +0.106              +0.109            0        780,300    release_1_1_eco
VX5   lane S3, top X5    flat        +0.195    0.000     +0.089                                release_1_1_eco
S4    lane, shift reset  sign-off    +0.283              +0.106            0        514,656    release_1_2_eco
Y1    top X5 with ECO 2  eco         +0.39               +0.11             0                   release_1_2_eco
Y2    top X5 with ECO 2  eco         +0.39               +0.11             0                   release_1_2_eco
Y2    top X5 with ECO 2  sign-off    +0.361              +0.109            0        780,297    release_1_2_eco
VY2   lane S4, top Y2    flat        +0.195    0.000     +0.088                                release_1_2_eco
BY2   lane S4, top Y2    flat        +0.052    0.000     +0.087                                release_1_2_eco
Z1    lane, gated        final       +0.166    0.000     +0.323            0                   release_2_0
Z6    lane, 12c2701      final       +0.129    0.000     +0.309            0                   release_2_0
Z6    lane, 12c2701      sign-off    +0.220              +0.110            0        506,410    release_2_0
Z7    top, gated         global rt.                               25,458                       release_2_0
Z8    top, 12c2701       final       +0.066    0.000     +0.330            0                   release_2_0
Z8    top, 12c2701       sign-off    +0.018              +0.110            0        792,960    release_2_0
Z9    top, 6e26f98       global rt.                               10,641                       release_2_0
Z9    top, 6e26f98       final       +0.082    0.000     +0.330            0                   release_2_0
Z9    top, 6e26f98       sign-off    +0.130              +0.110            0        794,680    release_2_0
VZ9   lane Z6, top Z9    flat        +0.035    0.000     +0.078                                release_2_0
BZ9   lane Z6, top Z9    flat        -0.035    0.000     +0.078                                release_2_0
Z10   lane Z6            sign-off    +0.220              +0.110            0        506,410    release_2_0
Z11   top Z9, changes    eco         +0.111              +0.104            0                   release_2_0
BZ11  lane Z6, top Z11   flat        -0.011    -0.011    +0.075                                release_2_0
Z12   top Z9, changes    eco         +0.126              +0.104            0                   release_2_0
Z12   top Z9, changes    sign-off    +0.206              +0.110            0        795,070    release_2_0
VZ12  lane Z6, top Z12   flat        +0.047    0.000     +0.075                                release_2_0
BZ12  lane Z6, top Z12   flat        +0.047    0.000     +0.075                                release_2_0
====  =================  ==========  ========  ========  ======  ========  =======  =========  ====================

An "e" marks the synthesis tool's own estimate with layout allowances. Cell
area is the flow's standard-cell area figure of that stage, macros excluded.
The L4 run was recorded without it. L6 is the sign-off command's own
reading of the L5 layout (whole run, SIGNOFF PASS), and its cell area is
the command's figure. T2's detailed route was cut at its time limit, and its
DRC column counts the router's violations at that point. T4 runs the flow
of commit 0d2c5fd (crosstalk cures off, TopMetal1 at its pitch, wider layer
shares, writer fan-out by pair row) at eight threads; its overflow is
against larger capacities than T1 to T3's (runs/top_congestion.rst, which
also lists the scratch runs that led to it). L7 is the lane narrowed to
1,308.00 um (78% starting utilization), signed off whole; T5 is the top
with that lane and a spine of 321.8 um. T6 and T7 are the first routed
tops; their hold is the fast corner's, and T6's sign-off row is the sign-off
command's reading (DRC column: the router's violations). L8 and L9 are the
lane with the extraction's via resistance corrected, and L9 also with
estimates from the extraction rules; B1 and B2 are scratch runs of the top,
and C2 to C4 the main build's tops after those corrections (C1 stopped in
its route stage). C4's sign-off row is the command's whole run (SIGNOFF
PASS; DRC column: the DRC deck's faults). H1 synthesizes the frozen top with
its module hierarchy kept, to count its cells by unit, and the flow does not
use its netlist. V1 is flat timing of run L9's
lanes in run C4's top on the hand-off SPEF of ``make views`` (the flow's
extraction with the sign-off command's capacitance scale), from ``make
lane-boundary``. Its hold is the fast corner's. G0 to G4 rerun C4's trial
global route from its placement with other layer shares (G0 with C4's
own), at four threads, and G3 and G4 also its route stage from C4's clock
tree; both detailed routes ended with shorts, so no timing was read after
them. LB1 to LB3 are the lane
rebuilt with the new port budgets at eight threads, each followed by a top
(CB1 to CB3) rebuilt with that lane's views and the flow of commit 42725bd.
Their sign-off rows are the command's ``slack`` check alone (CB3's by the
lane models), and VB1 is ``make lane-boundary`` on LB3 and CB3. The DRC
column of LB1, LB2, CB1 and CB2 was not read.

Run F1 is the release build, made at eight threads with the row station and
writer placed by design, the SRAM clock lead and the lanes' clock landing.
The scratch runs that led to it, D0 to D12 and E1 to E3, are given in
runs/top_row_stream_clocks.rst and runs/top_groute.rst. F1's final rows
give the flow's own slack to two decimals, as its final report prints it.
Its sign-off rows are the command's whole runs (SIGNOFF PASS at both
levels; DRC column: the DRC deck's faults). VF1 is ``make flat-timing`` on
F1 with the flow's nominal extraction, and VF1b ``make lane-boundary`` on
the hand-off SPEF; their hold is the fast corner's.

S1 to S4 are the bases of release 1.1, the RTL of release 1.0 with spare
cells, and X5 is the metal-only ECO of release 1.1 on the top of S4
(runs/release_1_1_eco.rst). S1's lane run stopped on a name clash of the
tie cells and nets and has no row. S3's lane is the lane of S4. X5's eco
row is the ECO stage's own reading on its extraction, and VX5 is ``make
top-eco-flat-timing``; their hold is the fast corner's.

Release 1.2 signs off the lane of S4 again with the shift reset budget of
its constraints (same layout), and Y1 and Y2 are the second metal-only ECO
on X5's top, Y1 with the first route, which moved 166 nets and was not
kept, and Y2 with the held route (runs/release_1_2_eco.rst). VY2 is ``make
top-eco2-flat-timing`` on the flow's extraction and BY2 ``make
lane-boundary`` on release 1.2's hand-off views; their hold is the fast
corner's.

Release 2.0 is a new base, both levels synthesized with inferred clock
gates and laid out again (runs/release_2_0.rst). Z1 to Z5 are lane trials
of the gates' least width and of the leaf drivers, of which Z1 is given
here; each took the sign-off command's power check alone. Z6 is the
signed-off lane, with the RTL change of its response registers. Z7 is the
first gated top, whose detailed route was stopped, Z8 the first complete
one with the pin-channel blockages, and Z9 the signed-off top, whose repair
rounds read the sign-off corners' extraction. VZ9 is ``make flat-timing``
on the flow's nominal extraction and BZ9 ``make lane-boundary`` on the
hand-off views; their hold is the fast corner's. Z10 is the lane's whole
sign-off run on Z6's layout with each named port budget binding. Z11 and
Z12 are the top of Z9 with cell changes after the route, each at the
sign-off corners' extraction in its stage; Z11 was the first change list
and Z12 is the signed-off top. VZ12 is ``make flat-timing`` and BZ12
``make lane-boundary``, both on the hand-off SPEF of each corner.

