.. ---------------------------------------------------------------------------
.. top_first_signoff.rst : first routed top and its whole sign-off runs
.. ---------------------------------------------------------------------------

First routed top and its whole sign-off runs
============================================

1. Runs
-------

Run T6 is the first top that routes: the top RTL of commit 1aaa051, the
lane of run L7 (1,308.00 x 506.52 um) with its routed views, a spine of
321.8 um, the lanes' station registers held at their pins during the global
placement, placement density 0.50 and a repair round after the detailed
route (flow of commit 8ce6526). Run T7 adds a setup margin of 0.25 ns to
every repair and a slew and load repair on the extracted wires (commit
2caf95d). Both route with no router violation at eight threads; the flow's
own figures are given in the following table.

======================  ===============  ===============
Figure                  T6               T7
======================  ===============  ===============
Clock tree WNS / hold   -0.066 / +0.100  -0.002 / +0.100
Route violations        0                0
Setup WNS / TNS (ns)    -0.093 / -0.116  -0.032 / -0.032
Hold, slow / fast (ns)  +0.340 / +0.114  +0.377 / +0.122
Final utilization       48.1%            48.5%
======================  ===============  ===============

Each was given to ``signoff run signoff/lk_tracker.toml --record`` whole,
with its GDS (the lanes' GDS merged), DEF and synthesized netlist.

2. Run T6's sign-off
--------------------

The run took 29 minutes of DRC (1,727 s) and ended SIGNOFF FAIL: 23 checks
passed (among them LVS, IR drop, power, routing, rtl, equivalence,
mutants, coverage, clocks, levels and the bench), and seven failed. The
report's lines for them are these, shortened.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 8 constant outputs not listed under [[allow]]
            fail unread_input: 36 unread inputs not listed under [[allow]]
    FAIL  antenna      0 of 1 items passed
            fail nets: u_return.g_tier[0].u_tier.rsp_data[17] on Metal4 at u_lane0/win_rsp_data[17] (ratio 200.18, at most 200.00)
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow: u_bank_cur_p3.u_even.u_mem/A_ADDR[0] 0.8322 ns (at most 0.5952), u_bank_prev_p2.u_odd.u_mem/A_DIN[7] 0.7263 ns
            fail capacitance/func/slow: u_row_writer.wr_data_odd[35]$_DFFE_PP0P_/Q 322.9 fF (at most 300), rebuffer10849/X 301.6 fF
    FAIL  slack        47 of 48 items passed
            fail setup/func/slow_1p08V_125C: -0.32328 ns, u_return.g_tier[0].u_tier.tpl_tag_out[8]$_DFF_PP0_/Q to u_return.g_tier[3].u_tier.rsp_data[62]$_DFFE_PP0P_/D; 65 of 14746 endpoints miss, by 5.505 ns in all
    FAIL  crossings    3 of 4 items passed
            fail other/rst_n: rst_n, lite_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: lk_lane.sv:607: Assertion failed in lk_tracker_tb.dut.u_u_lane1: mismatch result out of step with its token
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1646.63, 889.12) in lk_tracker

Diagnosis and what followed:

- structure: each unread input and constant output is one that the LK
  Tracker Interface gives as ignored or constant (address bits [1:0], the
  feature word's unused bits, m_res_tdata[63:60], OKAY responses). They
  are now listed under ``[[allow]]`` with that reason.
- crossings: in shift no crossing of the reset pins exists, so the entry
  for shift matched nothing; it went.
- slack and electrical: the sign-off reading of setup was 0.23 ns worse
  than the flow's (-0.323 against -0.093 ns), on the return chain from a
  tier's tag register through the segments to the farthest tier's lane
  station. The repairs now aim 0.25 ns past zero, and slew and load are
  repaired on the extracted wires (run T7).
- gatesim: the synthesized top runs from a random start state. The reset
  synchronizers have no asynchronous reset (specification, Clocks, Resets
  and Modes), so for the first cycles, before the synchronized reset
  reaches the lane copies, the lanes run on their random state and a lane
  assertion fires at 4 ns. The same cause stands behind the pending row
  reset_min_random_start. It is listed, with the lane assertions' guard
  until the lane's reset has acted as the next step.
- antenna and drc: one net 0.1% over the antenna ratio at a lane pin, and
  one NWell spacing fault at the spine's edge beside the current-frame
  column (x = 1,646.63 um), both to be mended by an ECO on the routed
  database.

3. Run T7's sign-off
--------------------

The run took 23 minutes of DRC (1,383 s) and ended SIGNOFF FAIL: 25 checks
passed, among them structure and crossings now, LVS, IR drop, power,
routing, rtl, equivalence, mutants, coverage, levels and goals (die area
6,972,000 um2 under 7,000,000), and five failed. The run was made before
its failing checks were listed in signoff/pending; no run has been made
since. The report's lines are these, shortened.

::

    FAIL  antenna      0 of 1 items passed, 64 s
            fail nets: 2 nets break an antenna rule: net14094 on Metal5 at u_bank_cur_p2.rd_data_odd[40]$_DFF_PP0_/D (ratio 229.20, at most 200.00), net4411 on Metal3 at u_lane3/cfg_stop_thr[0] (ratio 215.66, at most 200.00)
    FAIL  electrical   11 of 19 items passed, 131 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst wrrow0_34517/A 2.779 ns (at most 2.507), wrrow1_34517/A 2.692 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _42271_/Y 300.7 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_bank_cur_p2.u_odd.u_mem/A_DIN[20] 0.5254 ns (at most 0.476)
    FAIL  slack        47 of 48 items passed, 133 s
            fail setup/func/slow_1p08V_125C: -0.13434 ns (at least 0), u_bank_cur_p2.u_even.u_mem/A_DOUT[63] to u_bank_cur_p2.rd_data_even[63]$_DFF_PP0_/D; 49 of 14746 endpoints miss, by 2.334 ns in all
    FAIL  gatesim      0 of 22 items passed, 302 s
            fail synth/test=workload: fails from seed1, seed3, ones: %Error: lk_lane.sv:607: Assertion failed in lk_tracker_tb.dut.u_u_lane1: mismatch result out of step with its token
    FAIL  drc          3 of 4 items passed, 1383 s
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1646.63, 904.24) in lk_tracker
    SIGNOFF FAIL lk_tracker (not signed off): 25 passed; failed: gatesim, antenna, drc, slack, electrical; not applicable: frozen, rebuilt, faults, record

The margin took setup from -0.323 to -0.134 ns and the failing endpoints
from 65 to 49; the worst path is now an SRAM read path, which the plan
lets the SRAM clock lead by up to 0.5 ns, a lead that is not set yet. The
run wrote the top's rows of runs/signoff.csv.

A scratch run (T8) left the pair-row buffers free for the repairs: the
flow read setup +0.048 ns, and sign-off (slack, electrical and antenna
only) -0.175 ns at 4 endpoints with no antenna fault, but 22 slew and 7
load faults, most on SRAM data pins of the previous-frame column. T7's
setting stays.

A second scratch run (W1) ended the rows 3 um short of every macro's side
instead of 2, for the NWell fault beside the banks. Sign-off on it, for
drc, grid, placement, antenna, slack and electrical only: grid and
placement pass, electrical passes in full, setup -0.046 ns at one endpoint
(an SRAM read path of u_bank_cur_p2), and three antenna nets (ratios 200.42
to 407.21). Its DRC, read after this record was first written, has no NW.b1
fault. It has 2,048 metal1_pin off-grid markers, all inside the kit SRAMs of
the lanes (cell RM_IHPSG13_1P_BLDRV, first at (1220.52, 2044.56)): that
partial run had no lane report at its path, so the lane was not a black box.
The 3 um rows went into the flow (runs/top_closure.rst).

4. What is left
---------------

Every miss stands in signoff/pending. The next steps are an ECO stage on
the routed database for the slew, load, antenna and NWell faults and the
last setup paths, the SRAM clock lead, and a guard on the lane assertions
until the lane's reset has acted.
