.. ---------------------------------------------------------------------------
.. top_row_stream_clocks.rst : row-stream placement and clock landing runs
.. ---------------------------------------------------------------------------

Row-stream placement and clock landing
======================================

1. Starting point
-----------------

Run C4 signed off the top, but four things were left to the placer and the
tree builder. The row station and the writer stood near the scheduler in
the south strip, so the row stream's longest net ran 3,634.8 um with 2,717
repeaters and +0.193 ns of flat slack, the least of any bus. No SRAM clock
lead was set, and the bank SRAM clocks lagged their output registers by up
to 0.278 ns while the top's worst sign-off path was an SRAM read (+0.159
ns). The lanes' registers landed 0.101 to 0.172 ns before the top's mean at
the slow corner. Every run below is judged first at the trial global route
(``make top-congestion``), then routed, and then read by ``make
flat-timing`` and ``make bus-figures`` on extracted wires. All ran at eight
threads from the same lane (run L9's layout).

2. Row stream
-------------

The placer's choice follows from the connections: the row station
exchanges 114 bits with the scheduler, and each writer bit fans out to all
sixteen SRAMs. Placement by design was tried in parts, with the following
trial global routes.

=================  ==================================================  =========  =============
Run                Change against C4's placement                       Overflow   Setup at the
                                                                                  global route
=================  ==================================================  =========  =============
D0                 none (C4 again)                                     6,289      -0.914
D1                 station in the row-stream channel's rows, writer    126,954    -2.842
                   at the bank columns' edge, scheduler and reorder
                   registers in a region in the south strip
D_south            the region alone                                    126,546    -2.000
D_writer           the writer's registers alone                        4,407      -0.530
D_station          the station in the spine rows level with the        7,372      -0.324
                   channel alone
D_both_channel     the writer and the station in the channel           17,556     -1.307
D3                 the writer and the station in the spine             5,563      -0.319
=================  ==================================================  =========  =============

The region ruined the route (D1 reached 933,629 router violations). The
likely reason is that the flat netlist names only the units' registers, so
their gates could not join the region and were kept out of it; this was
reasoned from the placement, not measured. The scheduler and the reorder buffer stay
in the south strip without it (register means at y = 209 and 204 um in D3),
so no region is set. The 40 um channel between two lanes cannot carry the
station's fan-out either. In the kept arrangement the station stands in the
spine rows level with the channel, 100 um east of the lanes' edge, and the
writer's data, address and strobe registers at the bank columns' edge,
midway between pairs 1 and 2, with each pair's write select at its own pair
row (flow/lk_tracker/place_pre.tcl).

The longest row-stream net then moved to the writer's address and strobe
gates, which reach the SRAM pins of several pair rows through one or two
inverters and were not split by pair row. Runs D4 to D12 extend the split
(flow/lk_tracker/place_global_post.tcl).

=====  ================================================  ========  =========  ========
Run    Writer split                                      Longest   Repeaters  Flat
                                                         net (um)             setup (ns)
=====  ================================================  ========  =========  ========
C4     the registers' SRAM pins only                     3,634.8   2,717      +0.193
D3     the same, station and writer placed               3,278.5   2,625      +0.329
D4     also gates in the bank columns, by their place    3,874.1   2,427      +0.319
D9     gates followed three levels to an SRAM pin        3,689.8   2,508      +0.174
D10    also from drivers in the bank columns             3,293.6   2,727      +0.160
D12    gates serving several pair rows moved to the      3,001.6   2,532      +0.270
       writer before the split
=====  ================================================  ========  =========  ========

D4 grouped gates by where the global placement had put them, which is not
where their SRAM pin draws them later, and D10 split nets driven from the
bank columns back to the spine. D12 keeps the remaining long nets of the
row stream to the writer's address bits and the strobes that serve both
columns. The spine's mid-height cut carries 1,242 wires in D12 against
1,151 in C4, on 1,851 tracks.

3. Clocks
---------

The SRAM lead is set in flow/lk_tracker/clock.tcl after the tree: each
pair's SRAM leaf buffer is hung on the higher branch whose estimated
arrival comes nearest a lead of 0.25 ns, within 0.45 ns and the fanout limit
of 8. Run D3 measured leads of 0.064 to 0.383 ns, and the sign-off
command's slack check read setup +0.300 ns against C4's +0.159 ns. The
paths into the SRAMs kept 3.4 ns of setup.

The lanes' early landing was traced to the tree's balancing, not to the
lane model: the model's clock insertion equals the lane's own extracted tree
at every corner (runs/views_and_models.rst), while the placement estimate
reads the top's tree about 14% short of extraction (C4: register mean 2.127
ns estimated, 2.420 ns extracted) and the lane's own 1.0 ns of insertion
does not grow. A sized buffer before each lane's clock pin now aims at a
landing of 14/114 of the lane's insertion after the top's mean, by the
estimate. Flat timing fails where a lane's mean lies more than the tree's
skew bound of 0.15 ns from the top's mean (the specification, section 10).

=====  ==================================  ==================  ==================  ===============
Run    Lane clock pins                     Lane offset, slow   Lane offset, fast   SRAM lead, slow
                                           (ns)                (ns)                (ns)
=====  ==================================  ==================  ==================  ===============
C4     balanced by the tree alone          -0.172 to -0.101    -0.063 to -0.022    -0.278 to +0.098
D4     the same, SRAM lead set             -0.172 to -0.143    -0.041 to -0.033    +0.056 to +0.374
D5     one sg13g2_buf_4 each               -0.026 to +0.094    -0.001 to +0.059    +0.206 to +0.391
D12    one buffer each, sized to target    -0.035 to +0.036    +0.005 to +0.050    -0.056 to +0.359
=====  ==================================  ==================  ==================  ===============

D5 also took the lane's timing models written from each corner's SPEF,
which read the lane's clock-to-output up to 95 ps later than the nominal
model that C4 used, and its sign-off slack check read setup +0.119 ns
(u_row_writer.u_channel.out_row to u_read_sched.rd_addr_even) and hold
+0.061 ns. In D12 the lead of one SRAM is slightly negative (-0.056 ns),
since the estimate chose its branch; the read paths pass with it.

4. Antennas
-----------

Run D3 left one net over the antenna ratio at the sign-off command's check
(u_read_sched.tpl_tag[27], 250.88 against 200), where the router's diode
repair found no place. flow/lk_tracker/route_post.tcl now puts a diode
beside each gate that the router's antenna report still marks, legalizes
the rows and routes the changed nets again; on D3's database this left no
violation, and the later runs needed none.

5. Not done
-----------

The figures of this record are the flow's own extraction, except where the
sign-off command's slack check is named. No whole sign-off run was made on
D3 to D12; the final runs are in runs/index.rst.
