.. ---------------------------------------------------------------------------
.. release_1_2_eco.rst : second metal-only ECO and hand-off closure of release 1.2
.. ---------------------------------------------------------------------------

Release 1.2: hand-off views closed by a second metal-only ECO
=============================================================

1. Misses on the hand-off views of release 1.1
----------------------------------------------

``make lane-boundary`` times both levels flat on the hand-off netlists and
SPEF. On release 1.1's views (run X5 on base S4) it failed in two sessions,
while the sign-off command's own timing of X5 passed. The views of release
1.1 were built again for this reading into a scratch folder, from X5's
database with the same script, and ``make lane-boundary`` was pointed at
them.

In the functional slow session three endpoints missed setup, not three
settings registers as the pending list had it: two settings registers and
one return-tier register. Each path read by the hand-off SPEF and by the
sign-off command's timing of X5 is given in the following table.

==================================================  ===========  ===========  ==================
Endpoint                                            Hand-off     Command      Start
==================================================  ===========  ===========  ==================
``u_regs.cfg_min_det[0]``                           -0.156 ns    +0.106 ns    ``u_scheduler.busy``
``u_return.g_tier[0].u_tier.rsp_data[61]``          -0.092 ns    +0.121 ns    tier 3 ``tpl_tag_out[4]``
``u_regs.cfg_lim_v[5]``                             -0.092 ns    +0.186 ns    ``u_scheduler.busy``
==================================================  ===========  ===========  ==================

The settings registers load from the scheduler's ``busy`` flop at the south
end of the spine (y = 306 um) to the register block at its north end (y =
1,650 to 1,710 um). Two repair cells drive the 1.35 mm: ``_39887_``
(buf_1) drives 0.22 pF with a slew of 1.38 ns (1.14 ns), and the inverter
``rebuffer10724`` (inv_1) drives 0.23 pF (1.79 ns). The return path's
``_39008_`` (nand2_2) drives 1.06 mm west along the south strip, 0.36 pF
with a slew of 1.78 ns (1.26 ns), and the a22oi_1 behind it takes 1.71 ns
on that slew. These stages hold 2.9 and 3.0 ns of the two paths, and on the
command's reading the first path is the block's least slack (+0.106 ns).

The capacitance of the nets on these paths is given in the following
table, from the slow SPEF of each reading (both carry the 1.12 scale in
their unit, and the figures are before it).

==========================  =========  =========  ==========
Net (driver)                Hand-off   Command    Difference
==========================  =========  =========  ==========
``_12119_`` (``_39887_``)   178.8 fF   169.0 fF   +5.8%
``net10720`` (inv_1)        190.1 fF   188.9 fF   +0.7%
``_11240_`` (``_39008_``)   319.1 fF   318.5 fF   +0.2%
``net5809`` (buf_4)         179.7 fF   168.8 fF   +6.5%
``clkbuf_0_clk`` net        130 fF     117 fF     +11%
==========================  =========  =========  ==========

On ``cfg_min_det[0]`` the hand-off reading arrives 0.401 ns later than the
command's, 0.155 ns of it in the launch clock and 0.246 ns in the data path,
and requires 0.140 ns later, which is 0.261 ns in all. Read by the flow's
own timer on the command's SPEF the same path has -0.036 ns, so about 0.12
ns comes from the heavier extraction (the clock tree nets up to 11% and the
two long data nets up to 6.5%) and about 0.14 ns from the two timers'
settings on one SPEF. The cause of the misses is the weak drive of the two
long nets, which leaves nothing for the heavier reading. The hand-off SPEF
was not made lighter.

In shift, the top's share of the lane input budget at ``rst_n`` was -0.760
ns at ``u_lane0`` and -0.468 ns at ``u_lane1``. In shift each lane's reset
copy passes ``core_rst_clocked_n``, the synchronizer's second flop, which
is out of the chains and rises on the second ``clk`` edge after the tester
releases ``rst_n``. The top's 5.46 ns from that flop to ``u_lane0`` is a
real path against the 40 ns shift clock, but the lane's shift constraints
took ``reset_outside`` from the functional period (7.936 ns less the
uncertainty and the lane's 3.0 ns). The budget now comes from the shift
period in constraints/lk_lane_shift.sdc, with the reason beside it, and no
ECO touches the net. The top's flush bench now releases ``rst_n`` under
``test_mode``, starts the shift on the second edge after the release, and
asserts each lane's ``rst_n`` steady at 1 from that edge at every clock
edge and on any change. It passes on the ECO'd netlists (10,107 cycles,
four lanes) and fails on a netlist with one lane's pin on a scan flop's
output (12,174 edges at 0) and on one with the pin a cycle late (3
errors), where the flush alone passed.

Every endpoint within 0.1 ns of zero on release 1.1's hand-off reading, as
the flat timing now lists it, is counted in the following table, with the
lane pins whose top or lane share is within 0.1 ns.

=====================================  ===============  ================================================
Session                                Count            What
=====================================  ===============  ================================================
func slow setup, endpoints             10               the three misses, tier 1 ``rsp_data[61]``
                                                        +0.008, ``cfg_min_det[4]`` +0.032 and ``[14]``
                                                        +0.090 (top), and ``product_x[22]`` +0.052 in
                                                        each lane
func and shift fast hold, endpoints    38 each          30 ``m_res_tdata`` and ``s_feat_tready`` outputs
                                                        from +0.087 ns, 8 lane SRAM data inputs from
                                                        +0.087 ns
func fast hold, lane pin shares        389 top side,    top side from +0.016 ns (``tpl_rsp_valid``,
                                       10 lane side     ``u_lane1``), lane side from +0.087 ns
                                                        (``res_req``)
shift fast hold, lane pin shares       393 top side,    as in func, and the top side of ``scan_in``
                                       10 lane side     into ``u_lane3`` from +0.017 ns
slow setup and slow hold, both modes   none             least pin share +0.112 ns
=====================================  ===============  ================================================

The change list covers the six top endpoints of the setup list. The hold
endpoints and the lane pin shares are not misses, and a metal-only change
cannot raise them: the lane endpoints lie inside the frozen lane, the 30
outputs keep the hold that the base's repair left against an external
delay of 0 ns, and the 389 top-side shares at the lane inputs are the
base's hold repair against a split that gives the top 0 ns, beyond the 56
spare buffers of the top. They are held by the floors of section 7.

2. Rebuilt bases
----------------

The lane's shift constraints are inputs of its stages, so the lane and the
top were built again, at eight threads. The lane's final DEF is the same
file as run S4's, its GDS and the top's compare equal (strmcmp), and the
top's stages did not rerun, since their inputs did not change. The change
list of release 1.1, written again by ``make eco-changes`` from the rebuilt
base, gives the same connections as the committed one. The committed list
now names the net that a pin leaves on its five lines that leave a live net
(section 4), and release 1.1's ECO'd DEF built from it is the same file as
run X5's. The lane passed its whole sign-off run again (SIGNOFF PASS, 30
checks and the record; its figures equal runs/signoff.csv), and the base
top's whole run gave SIGNOFF PASS with 31 checks.

3. The change list
------------------

eco/release_1_2.plan names the nets and the spare clusters, and
scripts/eco_timing_changes.py writes eco/lk_tracker_1_2.changes from
release 1.1's ECO'd netlist and DEF. Release 1.1's list stays as it was.
The list makes 19 connections on 12 nets, with spare cells only and no
function change, as given in the following table.

===========================================  ===================  ==================================================
Entry                                        Spares               Reason
===========================================  ===================  ==================================================
clone ``_39887_`` (buf_1) from its input     ``spare_01_buf_2``   a stronger copy beside the scheduler drives the
``net4982``, taking ``rebuffer10724``,                            0.6 mm north branch, and ``_39887_`` keeps its
``rebuffer10715`` and ``_57201_``                                 three local loads
repeat ``net10720`` (``rebuffer10724``)      ``spare_12_buf_2``   the inverter drives 0.19 mm to cluster 12, whose
                                                                  buffer drives the 0.59 mm to the six loads
repeat ``_11240_`` (``_39008_``)             ``spare_08_buf_2``,  two buffers split the 1.06 mm west along the
                                             ``spare_07_buf_2``   south strip into three spans
===========================================  ===================  ==================================================

The delay of each touched stage before and after, on the hand-off reading
at the slow corner (the ECO stage's reports of its watched endpoints), is
given in the following table.

=========================  ===================  ===================
Stage                      Release 1.1          Release 1.2
=========================  ===================  ===================
``fanout4986`` (buf_1)     0.290 ns, 37 fF      0.353 ns, 51 fF
``_39887_`` / clone        1.144 ns, 219 fF     0.626 ns, 210 fF
``rebuffer10724``          1.788 ns, 230 fF     0.873 ns, 65 fF
cluster 12 buffer          -                    0.574 ns, 206 fF
``rebuffer11739``          0.699 ns             0.636 ns
``_39008_`` (nand2_2)      1.257 ns, 363 fF     0.437 ns, 76 fF
cluster 08 buffer          -                    0.521 ns
cluster 07 buffer          -                    0.475 ns
``_39009_`` (a22oi_1)      1.706 ns             0.795 ns
=========================  ===================  ===================

The settings path gains 0.86 ns over its five stages and the return path
0.74 ns over its four. The repeater of ``net10720`` alone gave the settings
+0.194 ns and the clone alone +0.565 ns in trials of the stage, so both
stand, and one repeater on the return net gave the same +0.206 ns as two
but with more rerouted nets.

4. Spares and refused lines
---------------------------

Release 1.1 took spares by name, and the generator counted every
``spare_*`` cell free. A spare is now free only while every input is open
or on a spare tie net and no output has a load, in both generators. The
ECO stage refuses a line that moves a pin off a net that is neither a spare
tie net nor the net that the line names after the new one. Both refusals
were seen once on a bad input, and the messages read as follows: the stage
on release 1.1's list without the old nets, on the base; the stage on a
list that takes cluster 27's inverter, which release 1.1 used; and the
generator on a plan that asks for two buffers of cluster 05 on release
1.1's top.

::

    apply_change_list: line 62: _31469_/A1 would leave _03700_, which is neither a spare tie net nor named in the line
    apply_change_list: line 3: spare_27_inv_1_3/A would leave eco_read_3_n, which is neither a spare tie net nor named in the line
    eco_timing_changes: no free buf_2 in cluster 05 (used already: spare_05_buf_2_1)

The spare-distance checks had been seen failing only on a layout without
spares. Each was run once more on a placed DEF with one cluster taken out,
the one whose loss lengthens the largest distance most: the lane's check
failed with cluster 19 removed (258.4 um against 180 um, at
``tpl_rsp_data_q[60]``) and the top's with cluster 00 removed (632.0 um
against 300 um, at ``u_scheduler.group_y[0][1]``).

5. The ECO stage and its route
------------------------------

The stage 8_eco runs flow/lk_tracker/eco.tcl on release 1.1's ECO'd
database with fill and writes its own database, DEF, netlist, SPEF and GDS.
It reads the watched endpoints (the read data, the lanes' grant, the
settings registers, the return tiers, the result outputs and the lite
reset synchronizer) on the base's extraction, then on its own after the
route, nominal and with the hand-off scale of 1.12 and 0.88, and lists every
endpoint within 0.1 ns on each reading. The base's hand-off reading is
taken from release 1.1's stage, because reading it before the route left
other parasitics in the session and changed release 1.1's route.

The sign-off configuration signoff/lk_tracker_eco2.toml was written before
the route, with a bound of 36 rerouted nets: the 12 touched nets and two
detours each, since release 1.1 detoured 43 neighbours for its 45 nets. The
first route of the list exceeded it: 166 nets rerouted, 154 of them
neighbours, all within 30 um of the new wires, on Metal2 and Metal3 of the
spine, where release 1.1's nets were mostly short and local. Routing the
new nets on the upper layers or first, or without timing, moved 47 to 582
nets in trials. The route was fixed instead. The router moves the wires of
neighbours to make way, but takes the wires of special nets as fixed
metal, so for this stage every net is special during the route, except the
118 whose wires touch a pin of the change, and the layout is checked again
with every net plain afterwards. The bound stands as written. The stage's
figures are given in the following table.

================================  ==========================================
Figure                            Release 1.2 (run Y2)
================================  ==========================================
Connections, nets touched         19, 12
Nets held, nets free              49,178, 118
Detailed route                    2 s, 0 markers, 0 on the check with every
                                  net plain
Antenna violations, unrouted      0, 0
Nets rerouted                     29, by comparing the DEF files
Hand-off setup, settings          -0.156 to +0.214 ns
Hand-off setup, return tiers      -0.092 to +0.215 ns
Hand-off setup and hold, the top  +0.203 ns and +0.108 ns
Equivalence with release 1.1's    proved (``make eco2-equivalence``)
patched RTL
Route check, scan flush           PASS, all 20 chains and the reset watch
================================  ==========================================

The segments that changed, by comparing the DEF files of release 1.1 and
release 1.2, lie on Metal1 (pin landings), Metal2 to Metal5 and TopMetal1,
and the frozen check found TopVia2 and TopMetal2 unchanged.
doc/eco2_top.png shows the change's wires alone over the routed top: the
load enable runs up the spine beside the lanes, from the scheduler to the
register block, and the template tag runs west below bank pair 3 to the
return tiers.

6. Sign-off of the ECO'd top
----------------------------

The ECO'd top was given whole to signoff/lk_tracker_eco2.toml, which
includes the top's locked limits and the settings common to the top's
configurations, the [frozen] table from release 1.1's ECO'd DEF that keeps
pins, pin order, outline, placement, base layers and logic with TopVia2 and
TopMetal2, the goals, release 1.1's two planted faults, the rebuilt views,
and equivalence with the synthesis of release 1.1's patched RTL. It ran
with ``--record`` in 33 minutes, and its verdict line reads as follows.

::

    SIGNOFF PASS lk_tracker_eco2: 33 passed; not applicable: record

Its figures against release 1.1's are given in the following table.

==========================================  ===================  ===================
Figure                                      Release 1.1 (X5)     Release 1.2 (Y2)
==========================================  ===================  ===================
Setup slack, func slow                      +0.106 ns            +0.361 ns
Hold slack, func and shift fast             +0.108822 ns         +0.108816 ns
Setup slack, shift slow                     +26.652 ns           +26.652 ns
Cells added, removed, resized, moved        0, 0, 0, 0           0, 0, 0, 0
Nets rerouted (bound)                       88 (88)              29 (36)
IR drop VDD / VSS                           0.44% / 0.20%        0.44% / 0.20%
Power, workload, typical corner             110.8 mW             110.8 mW
Clock latency, skew, port skew              2.780, 0.224,        2.780, 0.222,
                                            0.053 ns             0.053 ns
==========================================  ===================  ===================

The DRC deck ran all of its rules with no marker, LVS passed, the frozen
check passed with logic kept, the bench, coverage and mutants passed on
the patched copy (survivors 1, 17, 28, 101, 106 and 114 as before), and
both faults failed the bench. The first run of the configuration, on the
route that had moved 166 nets, was stopped before its goals were judged,
once the count of rerouted nets was known.

7. Closure
----------

``make lane-boundary`` passes on release 1.2's views in every session. The
least margin of each placement on each side of its pins, over all pins, is
given in the following table (top share / lane share), with setup at the
slow corner and hold at the fast corner.

=========  ==================  ==================  ==================  ==================
Lane       Func setup          Func hold           Shift setup         Shift hold
=========  ==================  ==================  ==================  ==================
u_lane0    +0.357 / +0.160     +0.038 / +0.089     +0.707 / +0.956     +0.038 / +0.089
u_lane1    +0.358 / +0.151     +0.016 / +0.089     +0.708 / +0.982     +0.016 / +0.089
u_lane2    +0.338 / +0.157     +0.023 / +0.087     +0.688 / +0.995     +0.023 / +0.087
u_lane3    +0.232 / +0.151     +0.040 / +0.088     +0.582 / +1.012     +0.017 / +0.088
=========  ==================  ==================  ==================  ==================

Flat timing of both levels on the flow's extraction (``make
top-eco2-flat-timing``) passes in both modes. Release 1.1 against release
1.2 is given in the following table.

=================================================  ===================  ===================
Figure                                             Release 1.1 (X5)     Release 1.2 (Y2)
=================================================  ===================  ===================
Command's reading, func setup (slow)               +0.106 ns            +0.361 ns
Command's reading, hold (fast), both modes         +0.108822 ns         +0.108816 ns
Command's reading, shift setup (slow)              +26.652 ns           +26.652 ns
Hand-off, func setup (slow), worst                 -0.156 ns            +0.052 ns (inside
                                                                        the lanes)
Hand-off, func and shift hold (fast), worst        +0.087 ns            +0.087 ns
Hand-off, shift setup (slow), worst                +26.499 ns           +26.509 ns
``cfg_min_det[0]``, ``cfg_lim_v[5]``,              -0.156, -0.092,      +0.707, +0.771,
``cfg_min_det[4]``, hand-off                       +0.032 ns            +0.895 ns
Return tiers 0 and 1 ``rsp_data[61]``, hand-off    -0.092, +0.008 ns    +0.695, +0.795 ns
AXI4-Lite read data, setup / hold, ECO stage       +3.610 / +0.258 ns   +3.611 / +0.258 ns
Release 1.1's new paths, setup / hold, ECO stage   +2.307 / +0.190 ns   +2.307 / +0.190 ns
Least lane-boundary hold share                     +0.016 ns            +0.016 ns
                                                   (``tpl_rsp_valid``,  (the same pin)
                                                   ``u_lane1``)
Flat timing, flow's extraction, func setup /       +0.195 / +0.089 ns   +0.195 / +0.088 ns
fast hold
=================================================  ===================  ===================

The floors hold for the setup list and for the worst setup of each
reading, but not to the picosecond for the hold list and the worst hold.
The command's worst hold is 0.006 ps lower (+0.108822 to +0.108816 ns),
and the hand-off reading's equal at three decimals. Eleven of the
30 output hold endpoints read 0.001 ns lower at three decimals (for example
``m_res_tdata[5]`` +0.088 to +0.087 ns), and 14 top-side hold shares of
lane pins (17 in shift) fall by 0.001 ns (``win_rsp_valid`` of ``u_lane2``
+0.039 to +0.038 ns). The change touches none of these nets. The new wires
run beside clock and data nets that the route held, whose coupling the
extraction then counts, and the least of each list is unchanged. They stay
listed as an unmet floor.

8. Release runs
---------------

The release bars of the sign-off command were run on the lane of S4 with
release 1.2's constraints and on the ECO'd top of Y2, each into a folder of
its own, at commit 76189b5, side by side under the load of other runs.
Both passed, with the record check within 2% of runs/signoff.csv, as given
in the following table. As at releases 1.0 and 1.1, the release runs leave
out the kit's extra DRC rules for a layout of over 10,000 cells, which the
whole runs of sections 2 and 6 ran in full.

===============  ===================================================  ============  ========
Level            Command                                              Verdict       Time
===============  ===================================================  ============  ========
lk_lane          ``signoff run signoff/lk_lane.toml --release``       SIGNOFF PASS  18 min
                                                                      (31 checks)
lk_tracker_eco2  ``signoff run signoff/lk_tracker_eco2.toml           SIGNOFF PASS  28 min
                 --release``                                          (34 checks)
===============  ===================================================  ============  ========

The verdict lines read as follows.

::

    SIGNOFF PASS lk_lane: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lk_tracker_eco2: 34 passed

``make signoff`` ran on a clean checkout of commit 0b41ef3 outside the
project folder, with an empty HOME, at eight threads. It rebuilt both
bases, applied the patch and both ECOs, and every project step of the
target passed, the lane boundary and flat timing on release 1.2's views
included, and the sign-off command's whole runs followed, the lane first
and then the top and the ECO'd top side by side. It exited 0 after 64
minutes, while other runs shared the machine. The final DEF of the lane
and of the top, and the DEF of each ECO, are the same files as this
record's, and the verdict lines read as follows. The lock check has no
locked limits to compare outside the project folder.

::

    SIGNOFF PASS lk_lane: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS lk_tracker: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS lk_tracker_eco2: 33 passed; not applicable: lock

9. Open and not run
-------------------

The top-side hold shares at the lane inputs (389 under 0.1 ns, least
+0.016 ns) and the 30 output hold endpoints under 0.1 ns are the base's
and stay as they are; the frozen base allows no repair of them. The lane's
``product_x[22]`` paths keep +0.052 ns on the hand-off reading, inside the
frozen lane. The flush bench releases the reset once, on a falling edge,
and watches only the four lane pins, not the top's 14 region copies nor
``lite_rst_n``, and it has no delays. Density fill and a crosstalk
analysis were not run, and the IR drop is static.
