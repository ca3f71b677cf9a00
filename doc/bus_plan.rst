.. ---------------------------------------------------------------------------
.. bus_plan.rst : top-level buses, their wires, stations and slack
.. ---------------------------------------------------------------------------

Bus plan of lk_tracker
======================

Revision 2. The wire figures come from the routed top of run T7 (lane of
1,308.00 x 506.52 um, spine 321.8 um), and the slack from the flat timing
of both levels on extracted wires (the top's SPEF with each lane's by its
instance path; make bus-figures). They rest on the routed lane's timing
view and parasitics. Revision 1 gave estimates from run T3's global route.
The plan's limits are taken from the specification (section 8 for the
spine and channels, section 11 for the budgets).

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
are read from the routed wires of run T7 (stage 6_final), repeaters are the
buffers on the bus's nets, and the slack is the worst of the
bus's paths in the flat timing of both levels (slow corner for setup, fast
for hold). A net counts as feedthrough where its wires cross a lane's
outline.

==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Bus                 Bits   Longest   Mean     Repeaters  Over a lane  Setup    Hold     Layers (share of length)
                           (um)      (um)                (nets)       (ns)     (ns)
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Window requests     22     1,378.0   53.7     324        0            +0.110   +0.175   M2 22%, M3 29%, M4 25%, M5 18%, TM1 7%
Template requests   26     1,095.1   48.6     367        0            +0.155   +0.157   M2 17%, M3 27%, M4 10%, M5 42%, TM1 4%
Bank reads          236    1,616.1   231.6    168        0            +1.648   +0.147   M2 10%, M3 30%, M4 10%, M5 25%, TM1 25%
Window returns      135    1,649.2   180.8    1,461      0            +0.193   +0.147   M2 19%, M3 21%, M4 37%, M5 19%, TM1 4%
Template returns    70     2,519.2   175.5    1,598      0            +0.193   +0.143   M2 12%, M3 15%, M4 27%, M5 40%, TM1 7%
Row stream          72     5,276.0   366.2    2,576      0            -0.006   +0.143   M2 7%, M3 32%, M4 14%, M5 39%, TM1 8%
Dispatch            40     2,262.1   171.9    246        0            +2.847   +0.151   M2 28%, M3 20%, M4 36%, M5 13%, TM1 3%
Results             63     1,440.4   259.4    60         0            +1.619   +0.143   M2 27%, M3 21%, M4 39%, M5 10%, TM1 3%
Settings            77     2,035.9   1,009.2  83         0            +3.474   +0.164   M2 25%, M3 11%, M4 44%, M5 14%, TM1 7%
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================

No bus crosses a lane. Every bus has non-negative slack but the row stream,
whose worst path misses by 6 ps at the slow corner: the placer puts the row
station and the writer near the scheduler in the south strip (see
runs/top_congestion.rst), so the stream's longest net runs 5.3 mm from the
west pins down the spine and back up to the pair rows. The return buses
still carry most of the repeaters, because each segment runs a tier's full
height with up to eight loads.

3. Spine cut at mid height
--------------------------

The vertical wires that cross the spine and the bank columns at mid height
(y = 1,102.7 um, between ``u_lane1`` and ``u_lane2``) are counted from the
routed wires of run T7 in the following table, against the tracks left
after the supply stripes, a track counting where a wire of the layer's
width and spacing fits beside the last one.

=============  ========================  =====  ======
Layer          Region                    Wires  Tracks
=============  ========================  =====  ======
Metal2         spine                     340    672
Metal4         spine                     598    672
TopMetal1      spine                     75     86
TopMetal1      over the bank columns     160    421
Metal2, 4      bank column edge          0      0
Total                                    1,173  1,851
=============  ========================  =====  ======

The plan counted about 530 bus wires at this cut against about 840
tracks; the routed top puts 1,173 wires there against 1,851 tracks, with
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
p0     131 / 191             121 / 191             101 / 191             82 / 191
p1     151 / 190             129 / 190             131 / 190             102 / 190
p2     163 / 191             152 / 191             115 / 191             89 / 191
p3     121 / 190             113 / 190             88 / 190              82 / 190
=====  ====================  ====================  ====================  ====================

Every channel is under its tracks in the routed top, so design review item
R12 is met there; the global route still counts overflow at the mouths of
p1 and p2, which the detailed route clears.

5. Open items
-------------

The row stream misses its slack by 6 ps (signoff/pending, flat_timing).
The read scheduler's candidate multiplexer and a second reset input for
the scheduler stay under study (signoff/pending). The figures rest on the
flow's own extraction; the sign-off command's reading of the same top is
in runs/top_first_signoff.rst.
