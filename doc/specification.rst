.. ---------------------------------------------------------------------------
.. specification.rst : lk_tracker design, floorplan and clocking
.. ---------------------------------------------------------------------------

=========================
LK Tracker Specification
=========================

1. Design
=========

``lk_tracker`` tracks point features from a previous image to the current one
with pyramidal Lucas-Kanade on three levels (640 x 360, 320 x 180 and
160 x 90 pixels, 8 bits). The front end streams the pyramids of both frames
as rows on a 64-bit AXI4-Stream, and the corner detector sends the previous
positions on a second stream. The block keeps a rolling band of each frame in
eight 512 x 64 banks, dispatches each feature to one of four lanes once every
row it can need is stored, and returns the tracked positions in input order on
a third stream. Settings, counters and status are held behind an AXI4-Lite
slave.

The block is built in two levels. The top holds the banks, the row input and
writer, the read network, the feature scheduler, the reorder buffer and the
registers. The lane ``lk_lane`` is one hardened partition, placed four times
as ``u_lane0`` to ``u_lane3``. A lane holds four features in flight. It builds
the gradients and the 2 x 2 structure matrix from the previous frame's 8 x 8
template, gathers the current frame's 9 x 9 window through the bank network,
warps it bilinearly at 1/64 pixel, accumulates the mismatch and solves for the
displacement update. The kit is IHP SG13G2, with the slow corner at 1.08 V and
125 C and the fast corner at 1.32 V and -40 C.

The port list, beat formats and register map are given in the LK Tracker
Interface.

This specification describes release 2.0 of the block. Release 2.0 changes
power only: its function, ports, registers and ID (0x4C4B5402) are those of
release 1.1, whose change is folded into the RTL, and its clock gates are
given in section 10.1 and its power in section 11. Release 1.2 changed
timing only. Release 1.1 differs from release 1.0 in two registers of the
AXI4-Lite slave, as given in the following table. Apart from these, the
behaviour at the ports is that of release 1.0.

=========  ===========  =====================================================
Register   Release 1.0  Release 1.1
=========  ===========  =====================================================
ID         0x4C4B5401   0x4C4B5402, the low byte giving the revision
STATUS[3]  reads 0      rejected seen, set by a result of status 3 and
                        cleared by CLEAR (LK Tracker Interface, section 6)
=========  ===========  =====================================================

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The clocks are listed in the following table.

============  ==========  =========  ==================================================
Clock         Frequency   Period     Use
============  ==========  =========  ==================================================
``clk``       126 MHz     7.936 ns   everything except the AXI4-Lite slave
``lite_clk``  63 MHz      15.872 ns  AXI4-Lite slave and its setting registers
============  ==========  =========  ==================================================

``lite_clk`` is made outside the block by dividing ``clk`` by two, and its
rising edge coincides with every other rising edge of ``clk``. The two clocks
are one timing domain, declared as a generated clock on the ``lite_clk`` port,
so no synchronizer stands between them. The skew between the two pins is
bounded at 150 ps and is added to the inter-clock uncertainty in the
constraints.

2.2 Resets
----------

``rst_n`` and ``lite_rst_n`` are active low and may be asserted and released
at any time. Each passes through its own synchronizer of two flops on its own
clock. The synchronizer flops have no asynchronous reset, so the reset is both
asserted and released on a clock edge, and a reset of one domain can never
change a register in the middle of a capture by the other. Downstream of the
synchronizer every register uses the synchronized reset, or on ``clk`` a
registered copy of it, as its asynchronous active-low reset, which makes every
reset change a timed recovery and removal path. Each lane and each region of
the top receives its own copy of the synchronized core reset, so that no reset
net spans the die. A copy enters reset together with the synchronized reset
and leaves it one ``clk`` cycle later, so the top and the lanes enter and
leave reset in the same cycle.

The copies and the register resets that each drives are given in the
following table, counted in the synthesized netlist of run C4. The largest
copy, ``u_rst_copy_sched``, resets the 1,065 registers of the feature
scheduler, and its net is buffered in layout like every other copy's. In
the flat timing of run C4 the least recovery slack of any copy's net is
+0.767 ns (``u_rst_copy_rows``, slow corner) and the least removal slack
+0.200 ns (``u_rst_copy_pair0``, fast corner).

==============================================  ==============================================  ==============
Copy                                            Registers reset                                 Reset pins
==============================================  ==============================================  ==============
``u_rst_copy_sched``                            ``lk_scheduler``                                1,065
``u_rst_copy_return``                           ``lk_return``                                   732
``u_rst_copy_rows``                             ``lk_row_in`` and ``lk_row_writer``             709
``u_rst_copy_read``                             ``lk_read_sched`` less the request stations     698
``u_rst_copy_reorder``                          ``lk_reorder``                                  667
``u_rst_copy_pair0`` to ``u_rst_copy_pair3``    the previous and current bank pair of index j   258 each
``u_rst_copy_regs``                             ``lk_regs``, ``clk`` side                       205
``u_rst_copy_spine0`` to ``u_rst_copy_spine3``  lane k's request station and bus station        189 each
``u_lane_rst0`` to ``u_lane_rst3``              lane k's ``rst_n`` (4,878 registers inside)     1 each
==============================================  ==============================================  ==============

The 18 copies take 18 pins of ``u_rst_sync`` and reset 5,864 registers at
the top. ``lite_rst_n`` has no copy, and its synchronizer resets the 176
``lite_clk`` registers of ``lk_regs``. These counts are those of release
1.0. Release 1.1 adds two registers, the rejected-seen flag in ``lk_regs``
on ``clk`` and its event register in ``lk_reorder``, each reset by its
unit's copy, and the counts have not been taken again on a netlist of
release 1.1.

While a domain's synchronized reset is asserted, every ready and valid output
of its ports is 0 (``s_rows_tready``, ``s_feat_tready`` and ``m_res_tvalid``
on ``clk``, and every AXI4-Lite ready and valid on ``lite_clk``). A transfer
accepted between the assertion at the pin and the synchronized reset (at most
two cycles) is discarded by the reset.

The minimum reset lengths are 8 ``clk`` cycles for ``rst_n`` and 4
``lite_clk`` cycles for ``lite_rst_n``. A shorter pulse may be missed. Because both edges of a reset pass
the same flops, the synchronized core reset follows the pin by two cycles at
assertion and at release, and the reset copies by two at assertion and three
at release. The registered ready outputs rise one cycle after the release
reaches them, so the longest delay from a pin edge to its effect at a port is
four cycles. An 8-cycle pulse holds the top and every lane in reset together
for at least 9 cycles, which is longer than that chain and than the two-cycle
handshake between a lane's result grant and its result, so no transfer between
the top and a lane spans the reset. The lite reset passes two synchronizer flops and then clears the
registered AXI4-Lite readies and valids, three ``lite_clk`` cycles in all, and
its minimum of four holds the domain for at least one cycle more. Four
``lite_clk`` cycles are eight ``clk`` cycles, so the ``clk`` side sees a lite
reset for as long as a core reset.

A reset of one domain alone leaves the other domain's registers as they are.

* ``lite_rst_n`` alone returns the setting registers to their defaults. The
  working set on ``clk`` is left untouched while a feature is queued or
  running, and it is reloaded from the defaults at the next idle cycle, as
  after any write. A setting or clear request that changes under a lite reset
  is not taken as an event, so a lite reset alone never clears the counters
  or STATUS[3].
* ``rst_n`` alone clears the feature queue, the band state, the lanes, the
  reorder buffer, the counters, STATUS[3] and the working set. The working
  set reloads from the lite registers at the first idle cycle after the
  reset. The lite registers keep their values. An AXI4-Lite read of a
  ``clk`` register during the core reset returns that register's reset
  value.

After both resets together, STATUS[2] can read 1 until the first idle cycle.

After ``rst_n`` the row input discards the beats of each frame and level
until it sees a beat with the start-of-image bit for that frame and level, and
counts rows by ``tlast`` from there. ``s_rows_tready`` stays 1 while beats are
discarded. The first pair after ``rst_n`` may have either parity. Sequence
numbers restart at 0, and results of features accepted before the reset are
lost.

2.3 Modes
---------

The block has two modes. In ``func`` both clocks run at speed. In ``shift``
the tester drives both clocks at 25 MHz (40 ns) and sets ``scan_en`` and
``test_mode`` to 1. Every clock gate is then open through its test enable
(``scan_en`` for the gates of the RTL's wrapper, ``test_mode`` for those
that synthesis infers),
the ``lite_clk`` synchronizer passes ``lite_rst_n`` straight through, and
every reset copy passes its input straight through. The copies' input is
the second flop of the core synchronizer, not the ``rst_n`` pin, so each
copy is the only path from ``test_mode`` to the reset that it drives. The
synchronizer and reset copy flops are not scan flops, so no shifted bit can
reset a domain, and the second flop still follows ``rst_n`` on ``clk``.
After the tester releases ``rst_n`` in ``shift``, the lanes' and regions'
reset pins therefore rise on the second rising ``clk`` edge and stay steady
from then on. Shift must start no earlier than that edge, and both resets
are held deasserted while it runs. The top has four scan chains of its own
and each lane four, and every chain has its own port pair at the top.

3. Sizing
=========

The figures of this section are those of releases 1.0 to 1.2. Release
2.0's synthesized netlists have 19,543 cells in a lane (4,878 registers)
and 29,255 at the top (6,064 registers) by the sign-off command's count
(runs Z6 and Z12), fewer than before because the inferred clock gates take
the place of the enable multiplexers.

3.1 Lane
--------

The sizing parameter is ``PIXELS_PER_CYCLE`` (P) in ``lk_pkg``, the number of
pixels that a lane's warp and mismatch datapath handles a cycle. Trial
synthesis of the full lane at the slow corner gave the figures in the
following table.

=====  ======  =========  ==============
P      Cells   Registers  Cell area um2
=====  ======  =========  ==============
4      35,666  5,773      614,686
2      27,318  5,163      510,137
1      23,566  4,999      468,044
=====  ======  =========  ==============

P is set to 1, the value nearest the planned 24,000 cells a lane. At P = 4 the
lane did not fit its planned outline, as the run record of the lane outline
shows. At P = 1 a lane iteration takes 64 cycles, four times the 16 cycles
of P = 4, and every cycle figure of this specification that depends on the
datapath scales by 4/P. The run record of
the lane trial synthesis holds the details. The frozen lane netlist has
21,670 cells (run L9) against the planned 24,000.

3.2 Top
-------

The plan put the top at about 19,000 cells. The synthesized top of run C4
has 33,789 cells by the sign-off command's count, which leaves out the 19
SRAMs and the four lanes, and 6,062 of them are registers. The planned top
size is therefore corrected to about 34,000 cells, and the top's cell limit
of 38,000 stands.

The top is synthesized flat. Its units were counted in a second synthesis of
the same RTL with the same settings that keeps the module hierarchy (the run
record of the top sizing). That netlist holds the flat netlist's cells and
registers plus 682 buffers at module borders, and the 551 of these that fan
out the SRAMs' tied pins inside each wrapper are left out here. The cells
and registers of each top-level instance of ``lk_tracker`` are given in the
following table, with the register bits that the unit's function needs,
counted from the RTL's parameters and widths. Each figure is the total over
a unit's copies.

=====================  ========  ======  =========  =======  ================================================
Unit                   Copies    Cells   Registers  Needed   Registers the function needs
=====================  ========  ======  =========  =======  ================================================
``lk_bank_pair``       8         1,341   1,032      1,032    a pair's SRAM output registers (2 x 64) and the
                                                             read flag that opens their clock gates
``lk_return``          1         8,323   732        732      for each of four tiers, the return station at
                                                             the lane (137) and the read tags beside the
                                                             SRAM access and its output register (2 x 23)
``lk_read_sched``      1         9,466   1,042      890      request stations as received (4 x 48), row
                                                             sequencers (4 x 94), read commands (8 pairs x
                                                             19 and 84 tag bits), arbiter turn (6),
                                                             WIN_LAT_MAX monitor (80)
``lk_lane_station``    4         1,047   412        412      for each lane, dispatch (40), result grant (1),
                                                             result request, valid and data (62)
``lk_scheduler``       1         5,309   1,065      829      input register and count (44), queue pointers
                                                             (34), queue read register (41), head (96),
                                                             running table (20 x 18), lane credits (12),
                                                             landed rows (55), dispatch (43), reject (61),
                                                             keep marks (60), order, protection and pair
                                                             change (23)
``lk_reorder``         1         2,491   667        667      result input (68), arbiter (18), 256 entry
                                                             flags and head (265), read capture (62), output
                                                             register and three-entry buffer (243), events
                                                             (11)
``lk_row_in``          1         2,426   400        274      station and skid with ages (161), ready and
                                                             pairing (5), row and word counters (6 x 16),
                                                             stream start and order flags (12)
``lk_row_writer``      1         1,020   309        301      channel station (98), write command (178), row
                                                             report and ROW_LAT_MAX (21), pair change (4)
``lk_regs``            1         1,524   381        381      AXI4-Lite channels (96), settings (80), working
                                                             set (86), status and counters (115), write
                                                             events (4)
Reset synchronizers    22        22      22         22       two synchronizers of two flops, 18 copies
and copies
Between units          -         951     0          -        logic that one unit drives into another
Total                            33,920  6,062      5,540
=====================  ========  ======  =========  =======  ================================================

The cells between units are those that the hierarchical synthesis left at
the top level. About 420 form the row station's beat fields and its
ownership check against the keep marks, about 280 the reorder buffer's
entry-flag multiplexer behind the reject handshake, about 180 the writer's
data buffers to the 16 banks, and the rest the reset bypass multiplexers and
smaller joins. The table's total is 131 cells above the flat count because
of the remaining border buffers.

No unit is far above its function's need. The 522 registers beyond the need
are pipeline and copy registers kept for timing: the scheduler's second head
stage (96), its registered copies of the writer's row report and the row
station's counters (70) and its two-stage minimum over the running table
(70), the read scheduler's stations, which hold each request decoded into
band addresses (86 bits a lane against 48 as received), the row station's
slot base and reach of each stream (114), stepped with its counters so that
no row number is divided, and its one-hot stream fields (12), and the
writer's second copy of its write select (8). Among the needed bits, 19 of
the scheduler's reject register are always 0, and its keep marks repeat the
same rows for both frames (30 bits). These are not defects and are left as
they are.

The cells follow the width of the spine's datapaths. The read scheduler and
the return bus hold 52% of the top. A lane's request station decodes the
band slot and word addresses of the first row of both requests, with a
modulo by comparison for each level (about 940 cells), each of the eight
sequencers steps its band address by level (about 410 cells), and the
arbiter, the read command multiplexers and the latency monitor take about
2,400. Each return tier selects the even or odd half of two 128-bit reads,
aligns the template row by a 16-position shift and merges up to four
138-bit records into its station and its two segments (about 2,080 cells a
tier). The plan's 19,000 was not broken down by unit, so the excess cannot
be laid against one unit.

4. Image Band
=============

4.1 Allocation and Addressing
-----------------------------

Each frame has four bank pairs, and each pair holds two 512 x 64 banks named
even and odd. Row r of a level lives in pair r mod 4, so a 9-row window
touches all four pairs and a template touches each pair twice. The band holds
36 rows of level 0, 20 of level 1 and 12 of level 2, which fill 490 of the 512
words of a bank. The band layout is given in the following table.

=====  =========  ===========  ==========  ===========  =========
Level  Band rows  Row slots    Words/row   Base word    Words
=====  =========  ===========  ==========  ===========  =========
0      36         9 a pair     80          0            360
1      20         5 a pair     40          360          100
2      12         3 a pair     20          460          30
=====  =========  ===========  ==========  ===========  =========

Row r of level L, frame f, is stored in pair r mod 4, in row slot
(r div 4) mod (BAND_ROWS_L / 4). Its eight-pixel word w is written to word
address base_L + slot x (WORDS_PER_ROW_L / 2) + (w div 2), in the even bank
for even w and in the odd bank for odd w. The current frame uses
``u_bank_cur_p0`` to ``u_bank_cur_p3`` and the previous frame
``u_bank_prev_p0`` to ``u_bank_prev_p3``. One pair read returns 16 aligned
pixels of one row (128 bits).

4.2 Writes
----------

An even beat whose odd partner is accepted in the next cycle is written
together with it, both banks at one address, when the odd beat arrives. An
even beat that is not followed at once by its partner is written alone one
cycle later. A row at full rate therefore holds its pair for half its beats.
Writes take a pair ahead of reads.

4.3 Limits and Span
-------------------

The displacement limits are held in three registers in 1/64 pixel. LIM_V2 is
the vertical limit at level 2 in level-2 units. LIM_V and LIM_H are the
vertical and horizontal limits of the accumulated displacement at every
level, in base-level units. The limits are clamped when they are loaded into
the working set, and the row margins c0, c1 and c2 follow from them.

* LIM_V2 := min(LIM_V2, 64), and c2 := ceil(LIM_V2 / 64).
* LIM_V := min(LIM_V, 64 x (8 - 4 x c2)), c0 := ceil(LIM_V / 64) and
  c1 := ceil(LIM_V / 128).

With ty = y >> L, clamped to the level's image at both ends, a feature at base
position (x, y) can need rows ty - 3 - cL to ty + 5 + cL of level L. At level
0 it needs rows y - 3 - c0 to y + 5 + c0. Its last level-2 row, y/4 + 5 + c2,
arrives with base row y + 23 + 4 x c2 in the stream order of the LK Tracker
Interface, section 3. The feature's level-0 rows must therefore stay in the band from
row y - 3 - c0 until base row y + 23 + 4 x c2 has landed, a span of
27 + 4 x c2 + c0 rows. The clamp keeps 4 x c2 + c0 at most 8, so the span is
at most 35 rows against a band of 36, and the band cannot deadlock on the
stream's own order. The defaults (LIM_V2 = 64, LIM_V = 256) give c2 = 1 and
c0 = 4. The other corner of the clamp is LIM_V2 = 0 with LIM_V = 512, which
gives c2 = 0 and c0 = 8. Horizontal displacement needs no rows and LIM_H is not
clamped.

At the image edges the sequencers clamp row and column addresses to the
level's image, so edge pixels repeat and no feature waits for a row outside
the image.

5. Feature Flow
===============

5.1 Acceptance and Order
------------------------

Each accepted feature gets the sequence number acceptance count mod 256 and is
queued in ``u_feat_queue`` at that address. ``s_feat_tready`` follows the
count of outstanding features as the LK Tracker Interface, section 2.3, gives.
That count is never below the true one, so a sequence number is never reused
while its reorder-buffer entry is live.

5.2 Dispatch
------------

The head of the queue is dispatched once every row that it can need, at every
level and in both frames, has landed and its pair matches the band's pair. It
goes to the lowest-numbered lane with a free slot. The top keeps a credit of
free slots for each lane, taken on dispatch and returned when the lane's
result is granted. Dispatch uses one bus shared by the four lanes.

5.3 Release
-----------

A beat for row r of frame f and level L overwrites row r - BAND_ROWS_L. It may
be written only if no queued head or running feature can still need that row.
The scheduler sends, for each frame and level, a keep mark that holds the
lowest row still needed by the running features and the queue head, and the
row input compares every beat against it. A beat whose row slot is still kept
stays in the input station with ``s_rows_tready`` low. The ready register is
set one beat ahead from the stream order, so with the stream order kept no
accepted beat waits for ownership. A head of another pair than the band's
holds no keep mark, and neither does a head that is late or out of order.

5.4 Feature Checks and Rejects
------------------------------

The head is checked in the following order, and a feature that fails a check
is rejected with status 3.

1. Outside the image. x >= 640 or y >= 360. Such a head is rejected as soon
   as it is settled at the head, whatever its pair.
2. Late. A row that it needs has already been overwritten. A head is late when
   low_L + BAND_ROWS_L <= the input station's next row of (f, L) for some
   frame and level, where low_L is its lowest needed row. A head becomes
   protected once a running feature with a lower or equal y exists (or has
   existed since it became the head), or once its own keep marks have been in
   force for five cycles. A protected head is never late, and a head is
   dispatched only when protected.
3. Out of order. Its y is below the y of the last feature of the same pair
   that was not rejected. A rejected feature never moves that mark, and the
   mark starts afresh at each pair change.
4. Late pair. Its parity differs from the band's pair and equals the parity of
   the last dispatched feature. Any other feature of a different parity waits
   at the head as a feature of the next pair.

A rejected feature gets a result at once, in order through the reorder buffer,
with x_out = 64x, y_out = 64y and iterations 0. Only a dispatch records the
last pair and the last y, so a pair whose features are all rejected leaves the
pair before it as the last one. The front end's obligations in the LK Tracker
Interface, section 3, keep that from rejecting good features.

5.5 Lost Features
-----------------

A lane reports a feature as lost with status 1 when the determinant of its
structure matrix falls below MIN_DET at some level, and with status 2 when
its displacement passes a limit. In both cases the result holds the input
position (64x, 64y). Iterations is 0 for status 1 and the iteration count at
the level where the limit was hit for status 2.

5.6 Pair Change
---------------

The band's pair is the parity of the last stored row beat. A beat of level 3,
and a beat discarded after ``rst_n`` before its start-of-image bit, never
starts a pair change or changes STATUS[1]. The first beat of another pair is
held in the input station, with ``s_rows_tready`` low, until no feature of the
current pair is queued or running. All rows of the band are then marked empty
and the new pair begins. A queued feature of the next pair waits at the head
until the band has changed pair. The out-of-order mark starts afresh at the
change. The held beat is released two cycles after the change, and within 12
cycles once no feature of the current pair is queued or running and the last
run of features accepted in consecutive cycles has ended. It is excused from
the row write latency measurement.

5.7 Reorder Buffer
------------------

Results are written into ``u_rob_lo`` and ``u_rob_hi`` at their sequence
number and handed out on ``m_res`` in sequence order. The lanes share one
result bus. A lane raises a request, the top grants one lane a cycle, and the
lane puts its result on the bus exactly two cycles after the grant. The grant
also returns the lane's slot credit. A result that reaches the buffer releases
the feature's rows.

6. Tracking Arithmetic
======================

The lane and the reference model implement the following arithmetic bit for
bit. Levels run from L = 2 down to L = 0. At level L, W = 640 >> L,
H = 360 >> L, tx = x >> L and ty = y >> L, and P_prev and P_cur are the
level-L images of the two frames. clampX(c) = min(max(c, 0), W - 1), and
clampY likewise with H. Every right shift of a signed value is arithmetic,
that is a floor. The formats are given in the following table.

=============================  ================================================
Quantity                       Format
=============================  ================================================
vx, vy                         signed 18 bits, level-L 1/64 pixel
T, Wn                          unsigned 8 bits
Ix, Iy                         signed, -510 to 510 (doubled gradient)
Gxx, Gyy, Gxy                  exact sums over 64 pixels
gxx, gyy                       unsigned 16 bits
gxy                            signed 17 bits
det                            signed 34 bits
n                              1 to 33
recip                          unsigned 17 bits
J                              0 to 255 x 4096, 12 fraction bits
diff                           signed, 6 fraction bits
bx, by                         exact signed sums
bsx, bsy                       signed 21 bits
ax, ay                         signed 39 bits
dx, dy                         signed 11 bits, saturated to -1024 to 1023
x_out, y_out                   signed 17 bits, base 1/64 pixel, wrapping
=============================  ================================================

The algorithm is as follows.

1. At level 2, v = (vx, vy) = 0. Between levels v := 2v.
2. Template. T(i, j) = P_prev(clampY(ty - 3 + i), clampX(tx - 3 + j)) for i
   and j in 0 to 7.
3. Gradients, doubled. Ix(i, j) = T(i, j + 1) - T(i, j - 1) for j in 1 to 6,
   Ix(i, 0) = 2(T(i, 1) - T(i, 0)) and Ix(i, 7) = 2(T(i, 7) - T(i, 6)). Iy is
   formed the same way along i.
4. Structure matrix. Gxx = sum of Ix², Gxy = sum of Ix Iy and Gyy = sum of Iy²
   over the 64 pixels. gxx = Gxx >> 8, gyy = Gyy >> 8, gxy = Gxy >> 8 and
   det = gxx gyy - gxy². MIN_DET is taken as unsigned and zero-extended. If
   det < max(MIN_DET, 1) in a signed compare, the feature is lost with status
   1 and iterations 0. Otherwise n is the bit length of det and
   recip = floor(2^(n+15) / det).
5. Iterations k = 1 to ITER_LIMIT.

   a. wx = tx + (vx >> 6) - 3, wy = ty + (vy >> 6) - 3, fx = vx & 63 and
      fy = vy & 63. Wn(i, j) = P_cur(clampY(wy + i), clampX(wx + j)) for i and
      j in 0 to 8.
   b. For i and j in 0 to 7, h0 = 64 Wn(i, j) + fx (Wn(i, j + 1) - Wn(i, j)),
      h1 = 64 Wn(i + 1, j) + fx (Wn(i + 1, j + 1) - Wn(i + 1, j)),
      J = 64 h0 + fy (h1 - h0) and diff = 64 T(i, j) - ((J + 32) >> 6).
   c. bx = sum of Ix diff, by = sum of Iy diff, bsx = bx >> 10 and
      bsy = by >> 10.
   d. ax = gyy bsx - gxy bsy and ay = gxx bsy - gxy bsx.
      dx = (ax recip) >> (n + 12) and dy = (ay recip) >> (n + 12), each
      saturated to -1024 to 1023.
   e. vx := vx + dx and vy := vy + dy.
   f. Limit. If abs(vx) << L > LIM_H, or abs(vy) << L > LIM_V, or L = 2 and
      abs(vy) > LIM_V2, the feature is lost with status 2 and iterations k.
   g. Stop. If max(abs(dx), abs(dy)) < STOP_THR, or k = ITER_LIMIT, the level ends.

6. After level 0, x_out = 64x + vx and y_out = 64y + vy, wrapped to 17 bits,
   with status 0 and the iteration count k of level 0.

The limit test comes before the stop test in the same iteration, so a feature
that passes a limit in its last iteration is lost. The stop test uses the
saturated dx and dy. ITER_LIMIT is clamped to 1 to 8, and STOP_THR = 0 never
stops a level early. Every window that the arithmetic fetches lies within the
rows of section 4.3, because the v used by a window has already passed the
limit test.

7. Latencies and Throughput
===========================

7.1 Latencies
-------------

The uncontended window round trip is counted from the lane's request
register. The stages are given in the following table, and template rows
follow the same stages.

=====  ===========================================
Cycle  Register or edge
=====  ===========================================
0      lane request register
1      lane station in the spine
2      sequencer and arbiter register
3      SRAM clock edge
4      bank output register
5      return station at the lane
6      lane input register
=====  ===========================================

An isolated window request therefore has its first row back after 6 cycles,
against a bound of 8. The first window request of a level can take 7, because
it meets the lane's own template rows (LK Tracker Interface, section 6). When
the first rows of two or more lanes return in one cycle, WIN_LAT_MAX compares
their latencies, a tie going to the lower lane, and keeps the largest of them,
never a combination of two.

A contended request waits at the cycle-2 register, and its latency grows by
every cycle in which its row 0 is not granted. Three rules of the arbiter set
that wait. A lane's second window request enters its sequencer only once
every row of the first has been granted, so its row 0 follows up to nine rows
of the first. A lane with window and template rows both pending alternates
the two kinds, so at most one template row is granted before each of its
window rows. The lanes are offered in turn from the start lane, and a lane
after it is refused wherever an earlier grant holds its pair or a return
segment that it needs.

With every row stored, no write holds a pair. The start lane is then granted
in every cycle in which it has a row, because no earlier grant can refuse it,
so the turn moves on every cycle and a lane with a row pending is granted at
least once in any four consecutive cycles. The terms of the longest wait are
given in the following table.

====================================================  ======
Term                                                  Grants
====================================================  ======
rows of the lane's first request still to be granted  9
template rows, one before each window row             10
row 0 of the second request                           1
====================================================  ======

Row 0 of the second request is thus at most the lane's 20th grant after the
request reaches the station in cycle 1, which comes by cycle 80, 79 cycles
late. With every row stored the window latency is at most 6 + 79 = 85
cycles. A probe of the latency monitor, outside the testbench, saw
contended first rows of up to 36 cycles in the twelve bench runs (the
``reset_min`` run), and 31 in the ``workload`` and ``lanes`` runs, each of
them with no row write while the request waited. The longest latency of a
request that met a row write was 11 cycles.

While rows stream, each write takes its pair ahead of every read. A start
lane whose row is held off by a write keeps its turn until it is served, and
every such cycle can delay the lanes behind it as well. The wait then
depends on the timing of the row stream, and no bound is given. The bound
of 8 cycles applies to the uncontended latency alone.

The deepest logic of the read path ends at the cycle-2 register. Each row
sequencer chooses between its head and a new request, steps the row index,
pair and band slot, and writes the result back into its head, and the same
candidate feeds the arbiter and the read command multiplexers. In the
synthesized netlist of run C4, timed alone at the slow corner with ideal
clocks, the 5% derate and no wires, the head loops of the eight sequencers
carry 4.1 to 4.8 ns of gates and the path to the read address register
4.5 ns, against 7.49 ns required. The row station's ownership check and
ready prediction start from registers that step with its counters, so the
writes' claim on the pairs reaches the arbiter from the writer's and the
channel's registers only. After layout these paths meet timing in run C4,
where the flat timing gives the bank reads +1.829 ns and the window and
template requests +0.351 and +0.343 ns (the bus plan of lk_tracker, section 2).

A row beat accepted at the west port in cycle 0 passes the channel station at
cycle 1 and the write command register at cycle 2, and is written at the SRAM
edge at cycle 3. An even beat that waits for its odd partner is written at
cycle 4. Every beat is written within 4 cycles, against a bound of 4.

7.2 Throughput
--------------

A lane serves its four slots in rotation and retires one window iteration
every 64 cycles at P = 1. With 128 features spread over four lanes at the full
iteration count, a lane takes 32 features x 3 levels x 8 iterations x 64
cycles = 49,152 cycles once the rows are stored, plus fill and drain. Scaled
to four pixels a cycle this is 12,288 cycles against the bound of 16,000.
While rows still stream, each current-frame row holds its pair for half its
beats and iterations run slower, which the front end's low row rate leaves
ample room for.

8. Protocol Models
==================

The band and the reorder buffer are the block's protocol, and both are
model-checked in Murphi. One model holds the messages (row landed, dispatch,
result, release, output handshake, pair change and rejects) over a reduced
image and band in the stream's order. A second is a cycle model of the
scheduler, the reorder buffer, the lane stations, the input station's keep
check and the writer's row report. They check that no row is overwritten
while a queued or running feature can read it, that results leave in order
without reusing a live sequence number, and that the block never deadlocks.
Their counterexamples settled the late test and its protection rule in
section 5.4, the keep marks of section 5.3, and the front end's obligations on
feature order and on features in every pair in the LK Tracker Interface,
section 3, under which the rules of sections 5.4 and 5.6 hold. The
models leave out resets, AXI4-Lite, the read network and the arithmetic, and
use fewer rows, lanes and features than the block. ``make model`` runs them
outside the continuous checks, and no run record holds their sizes and
results yet.

9. Floorplan
============

The outline is a 3:2 rectangle of 3,233.76 x 2,156.00 um (6.97 mm2), derived
from a starting utilization of 62% and fixed at RTL freeze. The regions from
west to east are listed in the following table.

======================  ==============================================================
Region                  Contents
======================  ==============================================================
Lane column             ``u_lane0`` (north) to ``u_lane3`` (south), each 1,308.00 x
                        506.52 um (78% starting utilization) in orientation R0,
                        abutted except a 40 um channel between ``u_lane1`` and
                        ``u_lane2`` for the row stream
Spine                   321.8 um wide, with the lane stations along its west edge,
                        the row station level with the row-stream channel, the row
                        writer's registers at the bank columns' edge midway
                        between pairs 1 and 2, the read scheduler, the return bus
                        and the registers at the north end
Current-frame banks     four pairs, pair j level with lane j, each pair facing an
                        80 um pin channel that holds its output registers and its
                        return segment
Previous-frame banks    the same along the east edge
South strip             about 200 um under the bank columns, with the feature queue,
                        the reorder buffer and their control, and the feature and
                        result pins on the east edge
======================  ==============================================================

A bank column is 8 x 191.34 + 4 x 80 = 1,851 um tall. The row stream enters on
the west edge at the channel between ``u_lane1`` and ``u_lane2`` and crosses
to the spine through it. The AXI4-Lite pins are on the north edge beside the
registers, and the clock, reset and scan pins on the south edge. Lanes route
signals on Metal1 to Metal5. The top routes signals up to TopMetal1 and never
over a lane, and TopMetal2 carries power only. Over the bank columns Metal1 to
Metal4 are blocked, so the vertical trunks of the return network run on
TopMetal1 there and on Metal2 and Metal4 in the spine. The figures reached by
placement and routing are given in the run records.

9.1 Spare Cells
---------------

Both levels carry spare cells, so that a change after the base layers are
made can be a metal-only ECO. The spares are placed as clusters after the
setup repair of placement and before the clock tree. The core is cut into
tiles of the cluster pitch, and every tile that holds registers gets one
cluster, centred on the register nearest to the mean of that tile's
registers. A cluster holds the cells in the following table.

==================  =====  ==================================================
Cell                Count  Use
==================  =====  ==================================================
sg13g2_inv_1        4      inversion, and the second stage of an AND-OR
sg13g2_buf_2        2      hold delay or drive on a rerouted net
sg13g2_nand2_1      2      two-input logic
sg13g2_nor2_1       2      two-input logic
sg13g2_and2_1       2      two-input logic
sg13g2_or2_1        2      two-input logic
sg13g2_a21oi_1      2      AND-OR term added to an existing sum
sg13g2_o21ai_1      2      OR-AND term
sg13g2_xor2_1       1      compare or parity
sg13g2_mux2_1       2      select, such as a clear against a hold
sg13g2_sdfrbpq_1    2      new register with reset, able to join a scan chain
sg13g2_antennanp    2      diode for a rerouted net's antenna ratio
sg13g2_tielo        9      ties for the 54 inputs, six to a tie cell
==================  =====  ==================================================

Every input but a diode's is tied low by a tie cell of its cluster, which
leaves room for two more loads on each tie net. Outputs are left open. A
diode joins no net until an ECO needs it. The spare flops hold their clock,
reset and scan pins on tie nets and stay out of the scan chains. The flow
marks the gates, the tie cells and their nets as not to be touched by
repair. The flops are left free, because the tree builder stops on a flop
that may not be touched.

The pitch, the bound on the distance from any register to the centre of its
nearest cluster, and the spares' share of the level's cell area are given
in the following table. The floorplan checks of each level measure the
distance and the share on the placed layout and fail outside these bounds.

=====  ============  ========  ===============  ============
Level  Pitch (um)    Clusters  Distance bound   Area share
=====  ============  ========  ===============  ============
Lane   130 x 250     20        180 um           1 to 2%
Top    400 x 400     28        300 um           1 to 2%
=====  ============  ========  ===============  ============

The cluster counts are those of release 1.2. Release 2.0's top holds 33
clusters, since more of its tiles hold registers, and its lane 20. Every
register lies within the distance bound, at most 282.9 um from its nearest
cluster at the top and 172.8 um in the lane (runs Z12 and Z6).

10. Clocking
============

One tree is built for ``clk`` from its south pin, and the tree builder is
given a skew target of 0.15 ns. The target is not met across the whole top.
On extracted wires the top's registers receive ``clk`` between 2.338 and
2.735 ns at the slow corner in run F1, and the sign-off command reads the
port registers within 0.154 ns of their mean, against its bound of 0.5 ns.
Setup and hold are signed off with these arrivals. The lanes' ``clk`` pins
are balanced for the insertion delay of the lane timing model. The tree is balanced on placement estimates, which read
the top's wires about 14% short of extraction while the lane's own insertion
(about 1.0 ns at the slow corner) does not grow, so each lane's pin is then
delayed by a sized buffer towards a landing of 14/114 of that insertion
after the top's mean. The lanes' register means must lie within 0.15 ns of
the top's register mean at the slow and the fast corner, as measured by
flat timing on extracted wires.

The 512 x 64 read access leaves little of the period, so each bank's output
is captured in a register at the macro pins with no logic between, and the
bank SRAM clocks lead their output registers by a planned 0.25 ns and at
most 0.5 ns. The lead is set after the tree by hanging each pair's SRAM
leaf buffer on the higher branch whose arrival comes nearest it. The
``lite_clk`` tree is
balanced to ``clk`` at the registers that cross between the two.

10.1 Clock Gating
-----------------

The RTL instantiates a clock gate (``lk_clock_gate``, a latch-based
``sg13g2_slgcp_1``) on the lane slot registers, the window and template
buffer rows and the bank output registers. From release 2.0, synthesis also
infers a gate of the same cell for every group of registers that holds
through its enable multiplexer in the RTL. The least group width is 4 bits
and a gate drives at most 8 registers, the kit's fanout limit, so an
inferred gate drives its registers directly with no tree below it. Groups of
2 and 3 bits were gated in a trial of the lane and gained 0.01 mW, and
single bits lost 0.3 mW to the gates' own clock power. The wrapper's test
enable is ``scan_en``. The flow joins every inferred gate's test enable to
``test_mode`` before the scan flops are swapped in, so in ``shift`` every
gate is open.

Synthesis leaves a group ungated where its enable is late or untimed. The
registers kept from gating by name, and the groups that synthesis left
ungated, are given in the following table.

==========================================  ========================================================
Registers                                   Reason
==========================================  ========================================================
``u_rst_sync``, ``u_lite_rst_sync``         reset synchronizers, excluded by name, since they must
                                            see every clock edge
``u_rst_copy_*``, ``u_lane_rst*``           reset copies, excluded by name, since each releases its
                                            domain on the edge that the crossing rules count on
Top registers with an enable from a lane    left ungated by synthesis; in a trial on the result
output pin                                  stations, an enable from a lane pin got no gate, and the
                                            same registers enabled from a top register did
Other top groups left by synthesis          891 enable registers at the top in all (386 in
                                            ``lk_read_sched``, 271 in ``lk_reorder``, 169 in
                                            ``lk_regs``, 65 elsewhere), 86 in the lane
Groups of fewer than 4 bits                 least width: at 2 and 3 bits a gate's own clock power
                                            about equals the saving, and at 1 bit exceeds it
==========================================  ========================================================

A gate sits earlier in the tree than its registers, so its enable has less
time than a register's data. The time for an enable is the period less the
setup uncertainty (0.24 ns), less the launch register's clock arrival
(derated by 1.05) against the gate's (derated by 0.95), the launch
register's clock-to-output, the gate latch's setup and the delay from the
gate to its registers. For an enable from a lane pin, the pin's share of
the port budget takes the place of the period. An enable is never delayed
by a register to meet this, since its group would then load a cycle late.
The enable pins are timed as setup and hold checks of the gate cell in both
modes by the sign-off command, by flat timing and by the lane boundary
check.

Registers that load every cycle are gated only through an RTL change, and
such a change must leave every register's value unchanged in every cycle.
Release 2.0 makes one. The lane's response registers (``win_rsp_*_q`` and
``tpl_rsp_*_q``, 203 bits) load only in a cycle in which ``win_rsp_valid``
or ``tpl_rsp_valid`` is set, because the return tier behind those pins
loads its slot, row and data only in the cycle that raises one of the two
valids.

The gates and the registers behind them at each level of release 2.0 are
given in the following table, from the final netlists.

=====  ========  ==========  ========  ==========  ==========  ===========
Level  Inferred  Registers   Wrapper   Registers   Ungated     Ungated,
       gates     behind      gates     behind      with an     loading
                                                   enable      every cycle
=====  ========  ==========  ========  ==========  ==========  ===========
Lane   176       1,308       46        2,956       86          528
Top    392       2,707       16        1,024       891         1,442
=====  ========  ==========  ========  ==========  ==========  ===========

The inferred gates and the registers of each unit are given in the
following tables, the lane's first.

=================  ========  ==========  ==========  ===========
Lane unit          Inferred  Registers   Ungated     Ungated,
                   gates     behind      with an     loading
                                         enable      every cycle
=================  ========  ==========  ==========  ===========
``lk_solve``       51        368         4           46
``lk_grad``        40        306         0           89
``lk_lane`` own    32        247         7           225
``lk_win_fetch``   25        189         25          8
``lk_mismatch``    14        104         0           91
``lk_lane_ctrl``   10        69          28          4
``lk_tpl_fetch``   4         25          22          4
``lk_warp``        0         0           0           61
=================  ========  ==========  ==========  ===========

=====================  ========  ==========  ==========  ===========
Top unit               Inferred  Registers   Ungated     Ungated,
                       gates     behind      with an     loading
                                             enable      every cycle
=====================  ========  ==========  ==========  ===========
``lk_scheduler``       123       782         43          240
``lk_return``          68        536         0           196
``lk_row_in``          60        378         20          2
``lk_read_sched``      53        344         386         312
``lk_reorder``         33        248         271         149
``lk_row_writer``      24        178         2           129
``lk_lane_station``    20        156         0           256
``lk_regs``            11        85          169         128
``lk_bank_pair``       0         0           0           8
Reset flops            0         0           0           22
=====================  ========  ==========  ==========  ===========

The 16 wrapper gates at the top are those of the bank pairs (1,024
registers), and the lane's 46 are those of ``lk_lane_ctrl`` (12 gates, 636
registers), ``lk_tpl_fetch`` (16, 1,024) and ``lk_win_fetch`` (18, 1,296).

11. Power
=========

The block's power is the sign-off command's power check on the workload
run of the testbench, at the typical corner (1.20 V, 25 C) and the
functional clocks, with the activity of a simulation without cell delays.
The top counts each lane at the power of the lane's own run. The targets
and release 2.0's figures are given in the following table.

=========  ===========  ===========  ===========
Level      Target       Release 2.0  Release 1.2
=========  ===========  ===========  ===========
Block      75 mW        73.95 mW     110.8 mW
Lane       10.5 mW      9.92 mW      15.86 mW
=========  ===========  ===========  ===========

Clock power at the registers and in the tree was 82% of release 1.2's
block. Registers on a free-running clock with a load enable took about
5 uW each, nearly all of it their clock pin, and a clock gate that holds
its registers in most cycles saves most of that. The power of each level by
part and by unit, before and after, is given in the power record.

