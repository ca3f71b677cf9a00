.. ---------------------------------------------------------------------------
.. bus_plan.rst : top-level buses, their wires, stations and slack
.. ---------------------------------------------------------------------------

Bus plan of lk_tracker
======================

Revision 3. The wire figures come from the routed top of run C4 (lane of
run L9, 1,308.00 x 506.52 um, spine 321.8 um, the SRAM output registers at
their pins), and the slack from the flat timing of both levels on extracted
wires (the top's SPEF with each lane's by its instance path; make
bus-figures), whose vias now carry the technology LEF's resistance.
Revision 2 gave the figures of run T7, and revision 1 estimates from run
T3's global route.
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
are read from the routed wires of run C4 (stage 6_final), repeaters are the
buffers on the bus's nets, and the slack is the worst of the
bus's paths in the flat timing of both levels (slow corner for setup, fast
for hold). A net counts as feedthrough where its wires cross a lane's
outline.

==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Bus                 Bits   Longest   Mean     Repeaters  Over a lane  Setup    Hold     Layers (share of length)
                           (um)      (um)                (nets)       (ns)     (ns)
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Window requests     22     1,390.5   50.7     334        0            +0.351   +0.153   M2 23%, M3 25%, M4 26%, M5 23%, TM1 3%
Template requests   26     1,337.7   55.9     394        0            +0.343   +0.161   M2 13%, M3 25%, M4 6%, M5 49%, TM1 7%
Bank reads          236    1,861.7   164.8    231        0            +1.829   +0.148   M2 9%, M3 24%, M4 14%, M5 27%, TM1 26%
Window returns      135    1,607.5   201.1    1,615      0            +0.456   +0.151   M2 15%, M3 18%, M4 34%, M5 28%, TM1 5%
Template returns    70     2,901.2   175.2    1,716      0            +0.456   +0.150   M2 12%, M3 13%, M4 27%, M5 41%, TM1 6%
Row stream          72     3,634.8   344.0    2,717      0            +0.193   +0.139   M2 7%, M3 28%, M4 15%, M5 42%, TM1 7%
Dispatch            40     2,196.4   168.2    253        0            +2.345   +0.158   M2 30%, M3 18%, M4 32%, M5 14%, TM1 6%
Results             63     1,490.0   225.5    126        0            +1.592   +0.135   M2 20%, M3 16%, M4 48%, M5 13%, TM1 3%
Settings            77     2,153.3   831.8    122        0            +2.903   +0.149   M2 27%, M3 10%, M4 39%, M5 16%, TM1 8%
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================

No bus crosses a lane, and every bus has positive slack. The row stream's
longest net still runs 3,634.8 um, because the placer puts the row
station and the writer near the scheduler in the south strip (see
runs/top_congestion.rst). The return buses carry most of the repeaters,
because each segment runs a tier's full height with up to eight loads, and
with the output registers at the SRAM pins their wires now start in the
pin channels.

3. Spine cut at mid height
--------------------------

The vertical wires that cross the spine and the bank columns at mid height
(y = 1,102.7 um, between ``u_lane1`` and ``u_lane2``) are counted from the
routed wires of run C4 in the following table, against the tracks left
after the supply stripes, a track counting where a wire of the layer's
width and spacing fits beside the last one.

=============  ========================  =====  ======
Layer          Region                    Wires  Tracks
=============  ========================  =====  ======
Metal2         spine                     326    672
Metal4         spine                     549    672
TopMetal1      spine                     73     86
TopMetal1      over the bank columns     203    421
Metal2, 4      bank column edge          0      0
Total                                    1,151  1,851
=============  ========================  =====  ======

The plan counted about 530 bus wires at this cut against about 840
tracks; the routed top puts 1,151 wires there against 1,851 tracks, with
the spine widened from the planned 120 um to 321.8 um. Design review item
R10 is met in the routed top.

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
p0     118 / 191             123 / 191             104 / 191             111 / 191
p1     147 / 190             151 / 190             117 / 190             127 / 190
p2     161 / 191             149 / 191             100 / 191             127 / 191
p3     127 / 190             118 / 190             72 / 190              98 / 190
=====  ====================  ====================  ====================  ====================

Every channel is under its tracks in the routed top, so design review item
R12 is met there; the global route still counts overflow at the mouths of
p1 and p2, which the detailed route clears.

5. Open items
-------------

The read sequencers' logic depth and the loads of the reset copies are
stated as design figures in the LK Tracker Specification, sections 7.1 and
2.2, and meet timing in run C4. The figures rest on the
flow's own extraction; the sign-off command's reading of the same top is
in runs/top_closure.rst.
