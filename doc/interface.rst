.. ---------------------------------------------------------------------------
.. interface.rst : lk_tracker ports, registers and their rules
.. ---------------------------------------------------------------------------

===========================
LK Tracker Interface
===========================

1. Overview
===========

``lk_tracker`` has three AXI4-Stream interfaces on ``clk`` (the row stream in,
the features in and the results out), an AXI4-Lite slave on ``lite_clk``, the
clock and reset pins and the scan pins. Every stream follows the AXI4-Stream
handshake: a transfer takes place in a cycle in which both valid and ready are
1, and a source that has raised valid holds it and its data until the
transfer. Every ready and valid output of the block is driven from a register.
The behaviour behind the ports is given in the LK Tracker Specification.

This document describes release 2.0, which changes power only. Its ports
and registers are those of release 1.1, as are those of release 1.2, whose
ports are those of release 1.0 and whose two changed registers section 6.1
gives.

2. Pins
=======

2.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan pins are listed in the following table.

==============  ====  =====  ======  =======================================================
Pin             Dir   Width  Edge    Function
==============  ====  =====  ======  =======================================================
``clk``         in    1      south   core clock, 126 MHz
``rst_n``       in    1      south   core reset, active low, any time, at least 8 ``clk`` cycles
``lite_clk``    in    1      north   AXI4-Lite clock, 63 MHz, ``clk`` divided by two
``lite_rst_n``  in    1      north   AXI4-Lite reset, active low, any time, at least 4
                                     ``lite_clk`` cycles
``scan_en``     in    1      south   scan shift enable, 0 in ``func``
``test_mode``   in    1      south   1 in ``shift``: clock gates open, reset copies bypassed
``scan_in``     in    20     south   chain inputs, 0 to 3 the top's and 4 + 4k to 7 + 4k lane k's
``scan_out``    out   20     south   chain outputs, numbered as ``scan_in``
==============  ====  =====  ======  =======================================================

The rising edge of ``lite_clk`` must coincide with every other rising edge of
``clk``. The skew between the two pins is at most 150 ps either way. The
constraints add it to the uncertainty of every path between the two clocks,
so such a path is timed with 0.39 ns for setup and 0.20 ns for hold. In
``shift`` both clocks run at 25 MHz. The internal resets follow ``rst_n``
through the synchronizer's second flop, two rising ``clk`` edges after its
release, so shift starts no earlier than that edge, and both resets are
held deasserted while it runs.

2.2 Row Stream
--------------

The row stream enters on the west edge and is sampled on ``clk``. Its pins
are listed in the following table.

==================  ====  =====  =====================================================
Pin                 Dir   Width  Function
==================  ====  =====  =====================================================
``s_rows_tvalid``   in    1      beat valid
``s_rows_tready``   out   1      beat ready, from a register
``s_rows_tdata``    in    64     eight pixels, pixel 8k + i of the row in bits
                                 [8i+7:8i] of beat k
``s_rows_tuser``    in    5      [0] frame (0 previous, 1 current), [2:1] level
                                 (3 marks a beat to drop), [3] pair parity,
                                 [4] start of image
``s_rows_tlast``    in    1      last beat of a row
==================  ====  =====  =====================================================

A row of level 0, 1 and 2 has 80, 40 and 20 beats, and a level has 360, 180
and 90 rows. The start-of-image bit is 1 on the first beat of row 0 of its
frame and level and 0 elsewhere. A beat with level 3 is accepted and
dropped. ``s_rows_tready`` is 0 only while the block is in reset, while the
band is full (the next beat would replace a row that the queue head or a
running feature still needs) and while the first beat of a new pair waits for
the pair change.

2.3 Features
------------

Features enter on the east edge and are sampled on ``clk``. Their pins are
listed in the following table.

==================  ====  =====  =====================================================
Pin                 Dir   Width  Function
==================  ====  =====  =====================================================
``s_feat_tvalid``   in    1      feature valid
``s_feat_tready``   out   1      feature ready, from a register
``s_feat_tdata``    in    64     [9:0] x, [24:16] y (base-level pixels), [32] pair
                                 parity, [59:48] tag, other bits ignored
==================  ====  =====  =====================================================

The n-th feature accepted after ``rst_n`` gets the sequence number n mod 256.
``s_feat_tready`` falls one cycle after 256 features are outstanding, that is
accepted and not yet handed out by an ``m_res`` transfer, and rises one cycle
after the count drops below 256. An ``m_res`` transfer leaves the count one
cycle after it, so a feature accepted in the cycle of a transfer with 255
outstanding also lowers ``s_feat_tready`` for one cycle.

2.4 Results
-----------

Results leave on the east edge on ``clk``, one for each accepted feature, in
acceptance order. Their pins are listed in the following table.

==================  ====  =====  =====================================================
Pin                 Dir   Width  Function
==================  ====  =====  =====================================================
``m_res_tvalid``    out   1      result valid, from a register
``m_res_tready``    in    1      result ready
``m_res_tdata``     out   64     result, fields below
==================  ====  =====  =====================================================

The fields of ``m_res_tdata`` are given in the following table.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[16:0]     x_out, signed, base-level 1/64 pixel (64 x + vx)
[33:17]    y_out, signed, base-level 1/64 pixel (64 y + vy)
[35:34]    status, 0 tracked, 1 lost (determinant below MIN_DET), 2 lost (limit
           passed), 3 rejected (outside the image, late, out of order, late pair)
[39:36]    iterations used at the last level run, 0 to 8
[47:40]    sequence number
[59:48]    tag, as received
[63:60]    0
=========  ==========================================================================

For status 1, 2 and 3 the position is the input position (64 x, 64 y).
Iterations is the count at the level where the feature was lost for status
2, and 0 for status 1 and 3.

2.5 AXI4-Lite
-------------

The AXI4-Lite slave is on the north edge, and every one of its pins is on
``lite_clk``. Its pins are listed in the following table.

==================  ====  =====  =====================================================
Pin                 Dir   Width  Function
==================  ====  =====  =====================================================
``s_axil_awvalid``  in    1      write address valid
``s_axil_awready``  out   1      write address ready, from a register
``s_axil_awaddr``   in    12     write byte address
``s_axil_wvalid``   in    1      write data valid
``s_axil_wready``   out   1      write data ready, from a register
``s_axil_wdata``    in    32     write data
``s_axil_wstrb``    in    4      write byte strobes
``s_axil_bvalid``   out   1      write response valid, from a register
``s_axil_bready``   in    1      write response ready
``s_axil_bresp``    out   2      write response
``s_axil_arvalid``  in    1      read address valid
``s_axil_arready``  out   1      read address ready, from a register
``s_axil_araddr``   in    12     read byte address
``s_axil_rvalid``   out   1      read data valid, from a register
``s_axil_rready``   in    1      read data ready
``s_axil_rdata``    out   32     read data, from a register
``s_axil_rresp``    out   2      read response
==================  ====  =====  =====================================================

Address bits [1:0] are ignored. The slave takes one write and one read at a time. The write address
and the write data may arrive in either order or together, and the response
follows once both are taken. Every response is OKAY. There is no interrupt.

2.6 Resets
----------

Each reset acts on its own domain through a synchronizer, as the LK Tracker
Specification, section 2.2, describes. While a domain is in reset, every
ready and valid output of its ports is 0. A transfer presented in the first
cycle after the pin rises waits until its ready rises, at most four cycles
after the pin, and is then taken as after any other idle cycle.

The testbench covers each reset test of the requirements with the runs in
the following table. The runs are those of the sign-off configuration. The
sign-off command's gate-level check repeats every run on both netlists from
three random starts and from all ones, and the four-state check starts the
block from unknown values.

=================================  =================================  =================================  =================================
Test                               ``rst_n`` alone                    ``lite_rst_n`` alone               Both
=================================  =================================  =================================  =================================
In mid-traffic                     ``core_reset``, at a random time   ``lite``, 12 pulses while a job    ``reset_min``, at the minimum
                                   in both streams, with reads of     runs and settings are written;     length in a running job
                                   the ``clk`` registers during the   ``reset_min``, at the minimum
                                   reset; ``reset_min``, at the       length in a running job
                                   minimum length in a running job
Transfer in the first cycle after  ``reset_min``: a feature, a row    ``reset_min``: a register read,    ``reset_min``: a feature, a row
the reset ends                     beat and a counter read            and a write after a second pulse   beat and a register read
Minimum length                     ``reset_min``, 8 ``clk`` cycles,   ``reset_min``, 4 ``lite_clk``      ``reset_min``, the two pulses
                                   from the start state and in a job  cycles, from the start state and   offset by 0 to 7 cycles
                                                                      in a job
From a random start state          ``reset_min``, which starts from   as for ``rst_n``                   as for ``rst_n``
                                   random register and memory
                                   values; gate-level runs
In each cycle of a transfer        ``reset_min``: a register write,   ``reset_min``: the same three      ``reset_min``: the same three
between ``clk`` and ``lite_clk``   a counter read and a CLEAR, the    transfers                          transfers
                                   reset starting 0 to 11 ``clk``
                                   cycles after the request
=================================  =================================  =================================  =================================

A CLEAR that a lite reset cuts acts before the reset takes hold, or not at
all. A CLEAR that a reset cuts must clear all three counters or none of them,
and one whose response arrived must clear them all.

3. Stream Order and Feature Rules
=================================

The front end must send the rows of each frame pair in the following order,
which the band relies on.

1. For each base row y = 0 to 359, the previous frame's level-0 row y and then
   the current frame's.
2. After both frames' base row 2k + 1, the previous frame's level-1 row k and
   then the current frame's.
3. After both frames' level-1 row 2m + 1, the previous frame's level-2 row m
   and then the current frame's. Level-2 row m therefore follows base row
   4m + 3, with no further lag.
4. Each row is sent whole, with ``tlast`` on its last beat, and the rows of one
   frame, level and pair in rising order. All rows of pair N come before any
   row of pair N + 1.
5. A pair begins with the first beat of the previous frame's level-0 row 0,
   and its parity bit is the same on every beat and alternates from pair to
   pair. A pair may end after any whole row once every row that its accepted
   features can need has been sent, because the first beat of the next pair
   waits until no feature of the pair is queued or running.

Beats of level 3 may come between rows and are not counted. After ``rst_n``
the front end restarts at the beginning of a pair, and the block discards the
beats before it.

A feature is good when it lies inside the image and keeps rules 1 and 2
below. At level L it needs rows from low_L = (y >> L) - 3 - c_L, taken as 0
when negative, with the margins c_L of the working set (Specification,
section 4.3). The feature source must keep the following rules, and a front
end that keeps them never has a good feature rejected.

1. The features of one pair that lie inside the image are sent in rising y.
   Equal y is allowed. A feature below the last good one of its pair is
   rejected as out of order.
2. A feature is accepted at least 64 cycles before the row stream of its pair
   completes row low_L + BAND_ROWS_L - 1 of either frame at any level, where
   BAND_ROWS_L is the band's row count (Specification, section 4.1). The queue
   takes a feature to its head within about ten cycles, and the head's own
   keep marks hold its rows five cycles later. The margin grows by one cycle
   for each feature in the run of features accepted in consecutive cycles that
   contains it, because the queue is not read in a cycle in which it is
   written, and by eight cycles for each earlier feature outside the image
   whose result has not yet been handed out. A feature that arrives later may
   be rejected as late.
3. Every feature of pair N is accepted before the first row beat of pair
   N + 1. A feature accepted later than that is ambiguous with one parity bit.
   It is rejected as a late pair, or tracked on the wrong frames if no feature
   of pair N + 1 has reached the head before it.
4. Every pair has at least one good feature. Only a dispatched feature records
   its pair, so a pair whose features are all rejected, or that has none,
   leaves the first features of the pair after it to be rejected as late
   pairs. A breach can also stall the row stream until ``rst_n``. A pair
   without corners sends one good feature, and the receiver discards its
   result.

Features may run ahead of the rows by any number of pairs. A feature of a
later pair waits in the queue until the band reaches its pair, and holds no
rows while it waits.

The testbench checks every rule of this section at the ports, and a run fails
when its stimulus breaks one, unless the run names that feature or pair as a
deliberate breach beforehand. Pairs are counted from the first row beat or
feature accepted after ``rst_n``, and the features are assigned to pairs by the
changes of their parity bit, which rule 4 makes exact.

4. Timing
=========

4.1 Port Budgets
----------------

The external delays and the time left inside the block at the slow corner,
with 0.24 ns of setup uncertainty, are given in the following table.

==================================  =============  =================
Path                                External       Inside the block
==================================  =============  =================
``s_rows_*`` in, ``s_rows_tready``  5.2 ns         2.50 ns
``s_feat_*`` in                     3.6 ns         4.10 ns
``s_feat_tready`` out               4.0 ns         3.70 ns
``m_res_*`` out                     4.0 ns         3.70 ns
``m_res_tready`` in                 3.6 ns         4.10 ns
``s_axil_*`` both ways              7.1 ns         8.53 ns
``scan_*`` in ``shift``             10 ns          29.76 ns
==================================  =============  =================

The front end drives the row stream unregistered from its decimation filter
and uses ``s_rows_tready`` in the same cycle, which is why that budget is
split 65% outside.

4.2 Latency and Throughput
--------------------------

The figures are given in the following table. The block is built with
P = 1 pixel a cycle in each lane, and the bounds on the lane figures are
stated for four pixels a cycle, so the lane figures scale with 4/P.

===================================================  ===============  ==================
Figure                                               Bound            By design
===================================================  ===============  ==================
Row beat handshake to its bank write                 4 cycles         3 or 4
Lane window request to the first row back            8 cycles         6 isolated, 7 for
                                                                      a lone feature
Lane iteration interval at P = 1                     64 cycles        64
128 features, three levels, eight iterations,        64,000 cycles    49,152 plus fill
from the last needed row to the last result, P = 1                    and drain
The same scaled to four pixels a cycle               16,000 cycles    12,288 plus fill
                                                                      and drain
===================================================  ===============  ==================

The window latency grows while rows stream, because writes take a bank pair
ahead of reads, and when lanes contend for a pair. With every row stored a
contended request sees at most 85 cycles, and while rows stream no bound is
given, as the LK Tracker Specification, section 7.1, derives.

5. Requests That Meet
=====================

The outcome where requests meet on one address or resource is given in the
following table.

=================================================  ==================================================
Requests                                           Outcome
=================================================  ==================================================
A row write and a window or template read on one   The write takes the pair. The read waits at least
bank pair in one cycle                             one cycle and its latency grows. The two never
                                                   touch one row that a dispatched feature reads,
                                                   because of the band's ownership rule.
Two lanes on one bank pair in one cycle            One read is granted. Lanes are served from a start
                                                   lane that keeps its turn until it is served. The
                                                   order between the other lanes is free.
A window row and a template row for one return     Each segment carries one row a direction a cycle.
segment in one cycle                               A lane with both kinds pending alternates them.
                                                   The other row waits a cycle.
A lane result and a reject on the reorder buffer   The lane result is written first and the reject
port in one cycle                                  waits. A reject waits also for the head read that
                                                   follows a reject write.
A result and a new feature on one reorder-buffer   Cannot meet. Entry n is freed by the ``m_res``
entry                                              transfer of sequence n, and sequence n is given
                                                   again only after that, because at most 256
                                                   features are outstanding.
A register write while a feature is queued or      The setting register takes the value at once and
running                                            reads back as written. The working set is loaded
                                                   from it at the first cycle in which nothing is
                                                   queued or running, and STATUS[2] is 1 until then.
                                                   Features already accepted use the old set.
Two writes to one setting register before the      The working set takes the last value.
working set is loaded
CLEAR and a counted event in the same ``clk``      The counter restarts at 1, that is the event is
cycle                                              counted after the clear. The event of a result of
                                                   status 3 in that cycle sets STATUS[3] again, so
                                                   the flag agrees with LOST_COUNT. The latency
                                                   maxima restart from the latency measured in that
                                                   cycle.
A read of a counter in the cycle it counts         The read returns either value. The order is free.
An AXI4-Lite read of a ``clk`` register during     The register's reset value is returned.
``rst_n``
A feature and a row beat in the same cycle         Independent. The order is free.
An AXI4-Lite read and write in the same cycle      The two channels are independent. A read whose
                                                   data is registered in the cycle in which a write
                                                   takes effect returns the value before the write.
                                                   The order of an outstanding read and write is
                                                   free, so a master that needs the new value reads
                                                   after the write response. A read issued after
                                                   the response of a CLEAR sees the cleared
                                                   counters.
=================================================  ==================================================

6. Registers
============

The registers are 32 bits wide at the byte addresses in the following table.
Writes to read-only or unused addresses are ignored, and reads of unused
addresses return 0. ``s_axil_wstrb`` is honoured byte by byte on the
read-write registers, which read back as written, not as clamped. Bits
outside a register's field are not stored and read 0.

=======  ===========  ======  ===========  =====================================================
Address  Name         Access  Reset        Function
=======  ===========  ======  ===========  =====================================================
0x000    ID           RO      0x4C4B5402   block identity, [7:0] the revision
0x004    STATUS       RO      0            [0] busy (a feature queued or running), [1] band
                                           pair, [2] settings waiting for idle, [3] rejected
                                           seen, on ``clk``
0x008    ITER_LIMIT   RW      8            [3:0] iterations a level, clamped to 1 to 8 on load
0x00C    STOP_THR     RW      2            [7:0] stop threshold, 1/64 pixel
0x010    MIN_DET      RW      64           [31:0] minimum determinant, unsigned
0x014    LIM_H        RW      2048         [15:0] horizontal limit, base 1/64 pixel
0x018    LIM_V        RW      256          [9:0] vertical limit, base 1/64 pixel, clamped to
                                           64 (8 - 4 c2) on load
0x01C    LIM_V2       RW      64           [6:0] level-2 vertical limit, level-2 1/64 pixel,
                                           clamped to 64 on load, c2 = ceil(LIM_V2 / 64)
0x020    FEAT_COUNT   RO      0            features accepted, on ``clk``
0x024    RES_COUNT    RO      0            results handed out, on ``clk``
0x028    LOST_COUNT   RO      0            results handed out with status other than 0
0x02C    WIN_LAT_MAX  RO      0            largest window latency seen, lane request register
                                           to lane input register, in cycles
0x030    ROW_LAT_MAX  RO      0            largest row write latency seen, in cycles
0x034    CLEAR        WO      -            writing 1 to bit 0 with WSTRB[0] = 1 clears
                                           0x020 to 0x030 and STATUS[3], reads 0
=======  ===========  ======  ===========  =====================================================

Each register write reaches ``clk`` as one event. The counters count ``clk``
events exactly, so a result in every cycle is counted in every cycle. A reset
of one domain alone leaves the other domain's registers as they are, as the
LK Tracker Specification, section 2.2, describes. ``lite_rst_n`` alone clears
neither the counters nor STATUS[3], and ``rst_n`` returns both to 0.

A feature stops running when its result reaches the reorder buffer.
STATUS[0] therefore reads 0, and a waiting setting loads, while a result
waits for ``m_res_tready``.

WIN_LAT_MAX records window requests only, contended ones included. An
isolated window request after CLEAR reads 6. A lone feature reads 7, because
the first window request of each level meets the lane's own template rows,
and one template row is granted first unless the request is the lane's first
after ``rst_n``.

STATUS[3] is set by the event of a result of status 3 (rejected), which is
registered one cycle after that result's ``m_res`` handshake, in the same
cycle in which LOST_COUNT counts it. The flag then holds until a CLEAR or
``rst_n``. A CLEAR takes it with the counters' rule, so an event in the
clear's own cycle sets it again and is also counted in LOST_COUNT, while an
event one cycle earlier is cleared from both. STATUS[3] is therefore 1
exactly when LOST_COUNT has counted a result of status 3 since the last CLEAR
or ``rst_n``. Results of status 1 and 2 are counted in LOST_COUNT and leave
the flag as it is.

6.1 Changes from Release 1.0
----------------------------

The registers that differ from release 1.0 are given in the following table.
Every other register, field and reset value is unchanged.

=========  ===========  ===========  ==============================================
Register   Release 1.0  Release 1.1  Change
=========  ===========  ===========  ==============================================
ID         0x4C4B5401   0x4C4B5402   revision 2 in [7:0]
STATUS[3]  0            rejected     set by a result of status 3, cleared by CLEAR
                        seen         and ``rst_n``, reset value 0
=========  ===========  ===========  ==============================================

Software that reads STATUS through a mask of bits [2:0] sees no change.

7. Lane Ports
=============

All lane ports lie on the lane's east edge and are registered inside the
lane. The ports are listed in the following table.

===================  ====  =====  ===========================================================
Port                 Dir   Width  Function
===================  ====  =====  ===========================================================
``clk``              in    1      core clock
``rst_n``            in    1      the lane's own registered copy of the core reset
``scan_en``          in    1      scan shift enable
``test_mode``        in    1      scan mode
``scan_in``          in    4      chain inputs
``scan_out``         out   4      chain outputs
``disp_valid``       in    1      one-cycle dispatch, sent only to a lane with a free slot
``disp_seq``         in    8      sequence number
``disp_x``           in    10     base x
``disp_y``           in    9      base y
``disp_tag``         in    12     tag
``res_req``          out   1      a finished result waits
``res_gnt``          in    1      one-cycle grant from the result arbiter
``res_valid``        out   1      one-cycle result, exactly 2 cycles after ``res_gnt``
``res_data``         out   60     ``m_res_tdata[59:0]``
``win_req_valid``    out   1      one-cycle window request
``win_req_slot``     out   2      slot
``win_req_level``    out   2      level
``win_req_row``      out   10     signed level row of window row 0, may lie outside the image
``win_req_word``     out   7      word w = clamp(floor(wx / 8), 0, W/8 - 2), words w and w + 1
                                  return
``win_rsp_valid``    in    1      window row valid
``win_rsp_slot``     in    2      slot
``win_rsp_row``      in    4      window row 0 to 8
``win_rsp_data``     in    128    pixels 8w to 8w + 15 of the clamped row, pixel k in
                                  bits [8k+7:8k]
``tpl_req_valid``    out   1      one-cycle template request
``tpl_req_slot``     out   2      slot
``tpl_req_level``    out   2      level
``tpl_req_row``      out   10     signed, ty - 3
``tpl_req_col``      out   11     signed, tx - 3
``tpl_rsp_valid``    in    1      template row valid
``tpl_rsp_slot``     in    2      slot
``tpl_rsp_row``      in    3      template row 0 to 7
``tpl_rsp_data``     in    64     eight pixels of the template row, clamped at the image
                                  edges, pixel j in bits [8j+7:8j]
``cfg_iter_limit``   in    4      1 to 8
``cfg_stop_thr``     in    8      1/64 pixel
``cfg_min_det``      in    32     minimum determinant
``cfg_lim_h``        in    16     base 1/64 pixel
``cfg_lim_v``        in    10     base 1/64 pixel, clamped
``cfg_lim_v2``       in    7      level-2 1/64 pixel, clamped
===================  ====  =====  ===========================================================

A lane keeps at most two window and two template requests outstanding. The
rows of a request may return in any order, and at most one row, window or
template, reaches a lane in a cycle. The ``cfg_*`` inputs are static while any
feature is in the lane. The lane frees a slot in the cycle in which its
``res_valid`` is at the port, and a dispatch can reach the lane in that same
cycle at the earliest.

7.1 Lane Port Budgets
---------------------

One set of budgets holds for all four placements. A budget is the time
inside the lane after the 0.24 ns of setup uncertainty, counted from the
mean clock arrival of the lane's registers. The top has the rest of the
period between the lane pin and its station register. Hold is split at the
lane's mean clock arrival on every port, so each side must hold on its own.
The budgets are given in the following table.

=================================================  =====  ========  ==========  ==============================
Ports                                              Dir    In lane   Outside     Reason
=================================================  =====  ========  ==========  ==============================
``disp_*``, ``res_gnt``, ``win_rsp_*``,            in     2.4 ns    5.296 ns    registered at the pins on
``tpl_rsp_*``, ``cfg_*``, ``test_mode``                                         both sides
``res_req``, ``res_data``, ``win_req_slot``,       out    2.4 ns    5.296 ns    registered at the pins on
``win_req_word``, ``tpl_req_slot``                                              both sides
``rst_n``                                          in     3.0 ns    4.696 ns    the lane's reset tree reaches
                                                                                every register
``res_valid``, ``win_req_valid``,                  out    1.7 ns    5.996 ns    each gates or loads a whole
``tpl_req_valid``                                                               station register
``win_req_level``, ``win_req_row``,                out    1.0 ns    6.696 ns    the request station decodes
``tpl_req_level``, ``tpl_req_row``,                                             the bank address before its
``tpl_req_col``                                                                 register
``scan_in``, ``scan_out`` in ``shift``             both   10.0 ns   29.76 ns    the tester takes 10 ns of the
                                                                                outside time at the top's pins
=================================================  =====  ========  ==========  ==============================

In ``shift`` every functional port keeps its outside time from ``func``
against the 40 ns clock, except ``rst_n``, which keeps its 3.0 ns in the
lane and leaves the top 36.76 ns of the shift period from the core
synchronizer's flop. In ``func`` the scan ports keep 2.4 ns, since they
carry no data there. The lane's outputs are sized for a load of 0.25 pF,
because the top's wires from the lane pins to its stations carry up to
0.23 pF, and its inputs are sized for a drive of sg13g2_buf_4. The top
bounds its paths from the request level, row and column 0.35 ns inside the
period, so that its station logic stays within its share.
