.. ---------------------------------------------------------------------------
.. bus_plan.rst : top-level buses, their wires, stations and slack
.. ---------------------------------------------------------------------------

Bus plan of lk_tracker
======================

Revision 1. The top has not been routed in full yet, so the wire figures below
come from the global route and the slack from the clock-tree stage with
wires estimated from the placement. They are estimates, and every one of
them rests on the lane's timing view. The plan's limits are taken from the
specification (section 8 for the spine and channels, section 11 for the
budgets).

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

The figures are printed by ``make bus-figures`` (wires, on the routed top
once it exists) and ``make bus-figures-placed`` (slack on placement
estimates). The figures of each bus are given in the following table. Lengths and
layers are read from the route guides of the top's global route (run T3,
stage 3_groute), repeaters are the buffers on the bus's nets, and the
slack is the worst of the bus's paths in the flat timing of both levels at
the clock-tree stage (run T3, stage 4_cts, slow corner for setup and fast
for hold, top wires estimated from the placement, lane wires extracted).
A net counts as feedthrough where its guides cross a lane's outline.

==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Bus                 Bits   Longest   Mean     Repeaters  Over a lane  Setup    Hold     Layers (share of length)
                           (um)      (um)                (nets)       (ns)     (ns)
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================
Window requests     22     648.0     34.7     581        0            +0.026   +0.145   M2 24%, M3 31%, M4 28%, M5 14%, TM1 3%
Template requests   26     907.2     46.3     886        0            +0.067   +0.138   M2 9%, M3 34%, M4 10%, M5 45%, TM1 2%
Bank reads          236    1,612.8   136.2    227        0            +0.889   +0.101   M2 8%, M3 23%, M4 17%, M5 34%, TM1 19%
Window returns      135    2,289.6   117.7    5,106      0            +0.183   +0.103   M2 16%, M3 19%, M4 29%, M5 30%, TM1 6%
Template returns    70     1,800.0   99.0     5,748      0            +0.183   +0.101   M2 12%, M3 22%, M4 23%, M5 36%, TM1 6%
Row stream          72     2,520.0   194.5    4,003      0            +0.059   +0.100   M2 9%, M3 16%, M4 16%, M5 32%, TM1 27%
Dispatch            40     835.2     134.5    497        0            +2.481   +0.113   M2 19%, M3 19%, M4 37%, M5 22%, TM1 4%
Results             63     950.4     175.0    596        0            +2.880   +0.105   M2 21%, M3 13%, M4 42%, M5 20%, TM1 3%
Settings            77     770.4     285.1    538        0            +2.315   +0.152   M2 25%, M3 10%, M4 48%, M5 14%, TM1 3%
==================  =====  ========  =======  =========  ===========  =======  =======  =========================================

Every bus has non-negative slack in this estimate, and no bus's route
guide crosses a lane. The return buses carry most of the top's
repeaters, because each of their segments runs the full height of a tier
with up to eight loads. The row stream writes all sixteen banks from one
writer register at mid height, so a quarter of its wire runs on TopMetal1
over the bank columns.

3. Spine cut at mid height
--------------------------

The vertical wires that cross the spine and the bank columns at mid height
(y = 1,102.7 um, between ``u_lane1`` and ``u_lane2``) are counted from the
same global route in the following table, against the tracks left after
the supply stripes.

=============  ========================  =====  ======
Layer          Region                    Wires  Tracks
=============  ========================  =====  ======
Metal2         spine                     423    437
Metal4         spine                     492    437
TopMetal1      spine                     42     40
TopMetal1      over the bank columns     353    302
Metal2, 4      bank column edge          79     0
Total                                    1,389  1,216
=============  ========================  =====  ======

The plan counted about 530 bus wires at this cut against about 840
tracks. The buses of section 2 account for about 740 of the 1,389, and the
rest are local nets of the read scheduler and the row writer, which sit at
this height. The cut is over by 14%, and the global route overflows
(103,288 over capacity in run T3), most of it on Metal2 and Metal4 in the
spine and on TopMetal1 over the bank columns. This is design review item
R10, and it is open.

4. Bank pin channels
--------------------

Each pair's 80 um pin channel runs across both bank columns. The wires
that cross each channel's cut at the spine edge and between the two
columns are given in the following table, against the tracks of the
channel's horizontal layers.

=====  ====================  ====================  ====================  ====================
Pair   Metal3 at the spine   Metal5 at the spine   Metal3 between the    Metal5 between the
                                                   columns               columns
=====  ====================  ====================  ====================  ====================
p0     150 / 191             163 / 191             115 / 191             111 / 191
p1     267 / 190             207 / 190             122 / 190             124 / 190
p2     262 / 191             216 / 191             108 / 191             108 / 191
p3     184 / 190             165 / 190             125 / 190             148 / 190
=====  ====================  ====================  ====================  ====================

The channels of p1 and p2, next to the read scheduler, are over at the
spine edge on both layers, and every channel is under between the columns.
This is design review item R12, and it is open for p1 and p2.

5. Open items
-------------

The bus plan becomes final once the top routes in full, with the
following changes under study, each to be decided from a routed run: a
write register for each pair row at the spine end of its channel, so that
the row stream's sixteen-bank fan-out leaves TopMetal1; a second reset
input for the scheduler; and the read scheduler's candidate multiplexer,
whose logic depth binds the bank reads.
