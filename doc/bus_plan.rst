.. ---------------------------------------------------------------------------
.. bus_plan.rst : top-level buses, their wires, stations and slack
.. ---------------------------------------------------------------------------

Bus plan of lk_tracker
======================

Revision 8 covers release 2.0 with the top's cell changes after routing
(run Z12), and takes the slack of section 2 at the sign-off corners'
extraction, the slow corner at 1.12 times the extracted capacitance and the
fast corner at 0.88 times. The figures of sections 3 and 4 are revision
4's, from the routed top of run F1, and were not taken again.

Revision 7 covers release 2.0, a new base placed and routed again from the
RTL on release 1.2's floorplan with clock gates inferred by synthesis, with
the figures of section 2 from its routed top, run Z9, on the flow's
nominal extraction.

Revision 6 covers release 1.2. Its second ECO (run Y2) repeats three
nets of the spine and the south strip with spare buffers, which carry no
bus, and its route held every other wire but those of 118 nets whose wires
lie on a pin of the change, of which 17 moved. No bus figure was taken
again, so sections 2 to 4 keep revision 5's figures, and a bus with one of
those 17 nets was not measured after the move.

Revision 5. The figures of section 2 come from the routed base of release
1.1, run S4, which is release 1.0's RTL with spare cells, placed and routed
again. The ECO of release 1.1 (run X5) adds one repeated wire from the
reorder buffer to the registers, and its route detours 43 neighbouring
nets, whose bus figures were not taken again after it. The figures of
sections 3 and 4 are revision 4's, from the routed top of run F1, and were
not taken again. Revision 4 gave the figures of run F1 (lane of the same
run, 1,308.00 x 506.52 um, spine 321.8 um, the SRAM output registers at
their pins, the row station and the writer placed by design), with the
slack from the flat timing of both levels on extracted wires (the top's
SPEF with each lane's by its instance path; make bus-figures). Revision 3
gave the figures of run C4, revision 2 those of run T7, and revision 1
estimates from run T3's global route.
The plan's limits are taken from the specification (section 9 for the
spine and channels) and the port budgets from the interface (section 4.1).

1. Buses
--------

Every bus of the top runs between the lanes' east edges, the spine and the
bank columns, and never across a lane. The buses are listed in the
following table with their source, sink and register stations, in data
flow order.

==================  =====  =================================  ===================================  ===================================
Bus                 Bits   Source                             Stations                             Sink
==================  =====  =================================  ===================================  ===================================
Row stream          72     ``s_rows_*`` west pins             ``lk_row_in`` station and skid,      the 16 banks of both columns
                                                              row channel register, writer
                                                              register
Row ready           1      ``lk_row_in`` ready register       none                                 ``s_rows_tready``
Window requests     22     each lane's ``win_req_*``          the lane's request station in the    ``lk_read_sched`` sequencers
                                                              spine
Template requests   26     each lane's ``tpl_req_*``          the lane's request station           ``lk_read_sched`` sequencers
Bank reads          236    ``lk_read_sched`` arbiter          none (one cycle to the SRAM edge)    bank pairs and return tier tags
Window returns      135    current-frame bank output          one return tier register a           each lane's ``win_rsp_*``
                           registers                          segment
Template returns    70     previous-frame bank output         one return tier register a           each lane's ``tpl_rsp_*``
                           registers, aligned to 8 pixels     segment
Dispatch            40     ``lk_scheduler``                   one bus station a lane               each lane's ``disp_*``
Results             63     each lane's ``res_*``              one bus station a lane               ``lk_reorder``
Settings            77     ``lk_regs`` working set            none (static during a job)           each lane's ``cfg_*``
==================  =====  =================================  ===================================  ===================================

2. Measured figures
-------------------

The figures are printed by ``make bus-figures`` on the routed top. The
figures of each bus are given in the following table. Lengths and layers
are read from the routed wires of run Z12 (stage 6_final), repeaters are
the buffers on the bus's nets, and the slack is the worst of the bus's
paths in the flat timing of both levels on the hand-off SPEF of each corner
(slow corner for setup, fast for hold). A net counts as feedthrough where
its wires cross a lane's outline.

==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Bus                 Bits   Longest   Mean     Repeaters  Over a lane  Setup    Hold     Layers (share of length)
                           (um)      (um)                (nets)       (ns)     (ns)
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Window requests     22      1,362.9     31.1        367  0             +0.417   +0.157  M2 28%, M3 36%, M4 21%, M5 13%, TM1 1%
Template requests   26        726.3     36.5        462  0             +0.340   +0.145  M2 22%, M3 38%, M4 12%, M5 28%
Bank reads          236     1,782.9    304.2        296  0             +2.188   +0.150  M2 7%, M3 29%, M4 14%, M5 42%, TM1 8%
Window returns      135     3,794.3    196.3      1,867  0             +0.126   +0.126  M2 14%, M3 19%, M4 29%, M5 31%, TM1 7%
Template returns    70      3,794.3    181.2      2,946  0             +0.126   +0.132  M2 10%, M3 18%, M4 22%, M5 44%, TM1 6%
Row stream          72      5,577.4    376.1      2,762  0             +0.047   +0.104  M2 8%, M3 31%, M4 15%, M5 41%, TM1 6%
Dispatch            40      2,543.9    320.8         99  0             +3.113   +0.138  M2 30%, M3 17%, M4 30%, M5 16%, TM1 7%
Results             63      1,938.6    277.5         29  0             +1.989   +0.138  M2 20%, M3 16%, M4 50%, M5 12%, TM1 2%
Settings            77      2,271.1    750.4        136  0             +2.847   +0.141  M2 26%, M3 10%, M4 42%, M5 13%, TM1 8%
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================

No bus crosses a lane, and every bus has positive slack at the sign-off
corners' extraction. The row stream keeps the least (+0.047 ns), from
``s_rows_tdata[55]`` to the input station. Its input buffers drive 0.3 to
0.4 pF of wire to the station, so those of the paths with the least slack
are enlarged after routing, and two capture registers behind the decode of
``s_rows_tuser[0]`` take their clock through a buffer of their own
(release 2.0 record, section 8). Its longest net reads 5,577.4 um, against 2,928.0 um in run
S4, with the row station placed in the spine rows level with the
row-stream channel and the writer's registers at the bank columns' edge
between pairs 1 and 2
(runs/top_row_stream_clocks.rst). The return buses carry most of the other
repeaters, because each segment runs a tier's full height with up to eight
loads.

3. Spine cut at mid height
--------------------------

The vertical wires that cross the spine and the bank columns at mid height
(y = 1,102.7 um, between ``u_lane1`` and ``u_lane2``) are counted from the
routed wires of run F1 in the following table, against the tracks left
after the supply stripes, a track counting where a wire of the layer's
width and spacing fits beside the last one.

=============  ========================  =====  ======
Layer          Region                    Wires  Tracks
=============  ========================  =====  ======
Metal2         spine                     378    672
Metal4         spine                     643    672
TopMetal1      spine                     72     86
TopMetal1      over the bank columns     190    421
Metal2, 4      bank column edge          0      0
Total                                    1,283  1,851
=============  ========================  =====  ======

The plan counted about 530 bus wires at this cut against about 840
tracks. The routed top puts 1,283 wires there against 1,851 tracks (1,151 in
run C4), with the spine widened from the planned 120 um to 321.8 um.
Metal4 in the spine is the fullest layer at 643 of 672 tracks (549 in run
C4). Design review item R10 is met in the routed top.

4. Bank pin channels
--------------------

Each pair's 80 um pin channel runs across both bank columns. The routed
wires that cross each channel's cut at the spine edge and between the two
columns are given in the following table, against the tracks of the
channel's horizontal layers.

=====  ====================  ====================  ====================  ====================
Pair   Metal3 at the spine   Metal5 at the spine   Metal3 between the    Metal5 between the
                                                   columns               columns
=====  ====================  ====================  ====================  ====================
p0     127 / 191             140 / 191             103 / 191             108 / 191
p1     145 / 190             149 / 190             114 / 190             118 / 190
p2     142 / 191             144 / 191             95 / 191              115 / 191
p3     126 / 190             121 / 190             62 / 190              107 / 190
=====  ====================  ====================  ====================  ====================

Every channel is under its tracks in the routed top, so design review item
R12 is met there. The trial global route still counts overflow at the
channels' mouths, which the detailed route clears (runs/top_groute.rst).

5. Open items
-------------

The read sequencers' logic depth and the loads of the reset copies are
stated as design figures in the LK Tracker Specification, sections 7.1 and
2.2, and meet timing in run F1. The figures rest on the
flow's own extraction; the sign-off command's reading of the same top is
in runs/top_closure.rst.
