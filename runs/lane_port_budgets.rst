.. ---------------------------------------------------------------------------
.. lane_port_budgets.rst : one set of lane port budgets for four placements
.. ---------------------------------------------------------------------------

Lane port budgets
=================

1. Time each side takes
-----------------------

``make lane-boundary`` cuts every boundary path at the lane pin and holds
each side to the split that the lane's SDC of the mode gives that port. It
now reads the split from the lane's SDC itself and writes, for every lane
pin, the time the lane side and the top side take (``MODE_CORNER_lane_pins.txt``)
and each port's least margins over its bits and the four placements
(``MODE_CORNER_lane_ports.txt``). A side's time counts from the mean clock
arrival of the lane's registers, the lane side from that mean to the pin
for an output and the top side from the pin to its station's required
time less the period and the uncertainty.

On lane run L9 in top run C4, with 2.4 ns inside the lane at every port,
the worst time of each side over the bits and the four placements at the
slow corner is given in the following table for the ports that decided the
budgets (ns). The two sides of one port share 7.696 ns.

=====================  ===========  ===========  ===========  ===========
Port                   Lane, L9     Top, C4      Lane, LB3    Top, CB3
=====================  ===========  ===========  ===========  ===========
``win_req_level``      0.914        6.705        0.834        6.314
``win_req_row``        1.424        6.652        0.830        6.197
``tpl_req_level``      1.028        6.547        0.809        6.271
``tpl_req_row``        1.529        6.524        0.858        6.138
``tpl_req_col``        1.876        6.144        0.834        5.439
``win_req_valid``      1.230        5.681        1.025        5.250
``res_valid``          1.186        5.378        1.153        3.140
``tpl_req_valid``      1.420        5.014        1.189        3.722
``win_req_word``       1.638        4.892        1.361        4.000
``rst_n``              2.039        1.491        2.997        1.701
``res_data``           1.776        2.691        1.520        1.678
=====================  ===========  ===========  ===========  ===========

Every other port takes at most 1.80 ns in the lane and 4.16 ns at the top,
in either pair.
The request level, row and column feed the request station's clamp, band
slot lookup and address add before its register, so the top needs up to
6.7 ns after the pin there, and no single split of the cycle held both
sides. In L9 the lane also drove some of these pins late, up to 1.88 ns
(``tpl_req_col[7]``), because its 2.4 ns left it no reason not to.

2. Budgets
----------

The lane's budgets are now set by group in ``constraints/lk_lane_func.sdc``
and mirrored in ``constraints/lk_lane_shift.sdc``: 2.4 ns at most ports,
3.0 ns on ``rst_n``, 1.7 ns on the three valids and 1.0 ns on the request
level, row and column (LK Tracker Interface, section 7.1). In ``shift`` the
scan ports keep 10 ns in the lane, which leaves the top 19.76 ns after the
tester's 10 ns. Three lane runs and three top runs were made to reach this
set, each top rebuilt with the views of the lane before it.

In LB1 (0.9 ns on the address group, 1.7 ns on the valids, 2.4 ns on the
reset and 20 fF of output load) the lane met its own timing, but its address outputs were
driven by ``sg13g2_dlygate4sd1_1`` cells. The top's wires to the stations
carry up to 0.23 pF (0.185 pF on ``u_lane2/tpl_req_col[10]``), so flat the
lane side missed by up to 0.64 ns. The lane's output load was then set to
0.25 pF, and in LB2 every output got a ``sg13g2_buf_2`` to ``sg13g2_buf_16``.
LB2 still left the top side 0.028 ns short at ``u_lane0/win_req_level[1]``
and the lane side 0.025 ns short at ``u_lane0/rst_n``. In LB3 the reset got
its own 3.0 ns, the address group 1.0 ns, and the top's functional SDC bounds
the paths through the request level, row and column 0.35 ns inside the
period, so that the top's own flow closes its station logic against its
share. CB3 then took up to 6.31 ns at those stations, against up to 6.71 ns in
C4. In the first table CB3's times at these five ports are taken against
the period, the others as the check reads them.

3. Results
----------

``make lane-boundary`` on LB3 and CB3 passes the budget split in all four
sessions. The least margins over the four placements (ns, lanes 0 to 3) are
given in the following table, for L9 and C4 with the single 2.4 ns split
and for LB3 and CB3 with the new set. The top's margins at the request
level, row and column are taken against its bound, so they are 0.35 ns
larger against the period.

====================  ====  ===========================  ===========================
Check                 Side  L9, C4                       LB3, CB3
====================  ====  ===========================  ===========================
func slow setup in    top   +3.338 +2.214 +1.638 +1.667  +2.995 +2.130 +1.295 +1.142
                      lane  +0.529 +0.484 +0.524 +0.361  +0.003 +0.124 +0.155 +0.056
func slow setup out   top   -1.237 -1.409 -1.264 -1.356  +0.047 +0.032 +0.075 +0.058
                      lane  +0.624 +0.706 +0.762 +0.524  +0.146 +0.145 +0.143 +0.142
func fast hold in     top   +0.076 +0.058 +0.102 +0.088  +0.131 +0.126 +0.068 +0.105
                      lane  +0.195 +0.163 +0.183 +0.193  +0.148 +0.170 +0.144 +0.172
func fast hold out    top   +0.046 +0.074 +0.047 +0.073  +0.118 +0.075 +0.100 +0.078
                      lane  +0.133 +0.148 +0.140 +0.133  +0.119 +0.106 +0.116 +0.119
shift slow setup in   top   -1.585 -1.536 -1.245 -0.642  +0.714 +0.808 +1.295 +1.142
shift slow setup out  top   -2.947 -2.205 -1.520 -1.356  +0.396 +0.382 +0.425 +0.408
shift fast hold       top   +0.046 +0.058 +0.047 +0.045  +0.118 +0.075 +0.068 +0.034
====================  ====  ===========================  ===========================

Slow hold is at least +0.095 ns (L9, C4) and +0.161 ns (LB3, CB3) on either
side, and the lane side in shift setup is at least +8.03 ns. The scan ports
in shift now leave the top +17.51 ns (``scan_out``) and +18.02 ns
(``scan_in``), against -2.95 and -1.59 ns before, and the lane +8.03 and
+8.65 ns. The stated margin of the set on this pair is therefore +0.003 ns
on the lane side (``u_lane0/rst_n``) and +0.032 ns on the top side
(``u_lane1/win_req_level[0]`` against the top's bound). Against the period
the top's least setup margin is +0.382 ns, and its least hold margin is
+0.034 ns (``u_lane3/scan_out[3]`` in shift at the fast corner).

The lane's own timing passes (``signoff run signoff/lk_lane.toml --only
slack,electrical``, 42 and 19 items), with setup +0.255 ns and hold +0.123
ns (L9: +0.488 and +0.122). Its ``sdc``, ``constrained`` and ``exceptions``
checks pass with the port limits of ``signoff/lk_lane.toml`` raised to the
new outside times. The top's ``slack``, ``sdc`` and ``constrained`` checks
pass on CB3 (setup +0.128 ns by the lane models, hold +0.109 ns), and
``exceptions`` passed once the new bound's reason stood right above it.

4. The check seen failing
-------------------------

With a copy of the lane's constraints whose address budget is 0.5 ns
(``make lane-boundary FLAT_LANE_CONSTRAINTS=...``), every placement fails
its output split, as these lines show.

::

    FLAT ERROR u_lane0 output setup misses the lane port budget (top 0.547, lane -0.354 ns)
    FLAT ERROR u_lane3 output setup misses the lane port budget (top 0.558, lane -0.358 ns)

A copy with a command that the reader does not know, and one with no
delay on ``tpl_rsp_*``, also failed.

::

    FLAT ERROR lane constraints ... not read (invalid command name "set_max_transition")
    FLAT ERROR u_lane0/tpl_rsp_data[0] has no max input delay in .../lk_lane_func.sdc

5. Misses and what was not run
------------------------------

``make lane-boundary`` still fails on CB3, on flat setup inside the top at
the slow corner on the hand-off SPEF, while ``make flat-timing`` on the
nominal extraction passes (setup +0.236 ns, fast hold +0.109 ns).

::

    -0.150  u_return.g_tier[3].u_tier.tpl_tag_out[4]$_DFF_PP0_/Q -> u_return.g_tier[0].u_tier.rsp_data[51]$_DFFE_PP0P_/D
    -0.052  u_scheduler.busy$_DFF_PP0_/Q -> u_regs.cfg_stop_thr[5]$_DFFE_PP0P_/D

The margins are thin. The lane side of ``rst_n`` is +0.003 ns flat,
although the lane's own sign-off reads +0.30 ns of recovery there, because
the top drives each lane's ``rst_n`` from a ``sg13g2_mux2_2`` (the test-mode
bypass) into 0.31 pF, an edge of 0.97 ns at the pin where the lane's SDC
assumes ``sg13g2_buf_4``. The lane's first reset buffer takes 0.91 ns on that
edge. The top side of the request ports depends on the bound in the top's
SDC, and the sum of both sides there is only 0.1 to 0.3 ns inside the
period. A register at the station's input ahead of its decode would free
that path for a cycle of window latency (7 of the 8 allowed) and is an RTL
change. The top's stations also lie further from the lane pins than the
specification's 100 um, as the 0.15 to 0.31 pF on those nets show.

LB1 to LB3 and CB1 to CB3 were built in a development clone, the tops with
the flow of that clone, not the main build's. The committed views in
``views/`` remain those of L9 and C4, so ``signoff run --only rebuilt`` will
fail on a build with these constraints until ``make views-update``. No
whole sign-off run was made at either level, and the exception figures of
the top (9 exceptions, ``max_delays_ns`` 15.522) changed from those of
``runs/signoff.csv``.
