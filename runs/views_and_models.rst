.. ---------------------------------------------------------------------------
.. views_and_models.rst : hand-off views, timing models and the lane boundary
.. ---------------------------------------------------------------------------

Hand-off views and timing models
================================

1. Views
--------

``make views`` builds the hand-off views of both levels into
``build/views`` from the routed databases, and ``make signoff`` builds
them after the routed levels. Every view in this record was written from
the lane of run L9 and the top of run C4 (the databases of those runs,
unchanged), with the flow of the commit that carries this record. Each
timing view is written in a router session of its own for each level, mode
and corner (``flow/common/abstract.tcl``). The views are listed in the
following table.

==========================  ==============================================  ==========
View                        Files                                           Committed
==========================  ==============================================  ==========
Merged GDS of the top       ``lk_tracker.gds`` (4 lanes, 23 SRAMs)          no
LEF abstract                ``LEVEL.lef``                                   views/
Timing model                ``LEVEL_MODE_CORNER.lib``, func and shift,      views/
                            slow, typ and fast
Final netlist               ``LEVEL.v``                                     no
SPEF                        ``LEVEL_CORNER.spef``                           no
Constraints                 ``LEVEL_MODE.sdc``                              no
==========================  ==============================================  ==========

The GDS is the flow's merge of run C4 (layout equal to the build's
``6_final.gds``), with four ``lk_lane`` instances, 16 SRAMs of 512x64 and 7
of 256x32. The top's LEF is 3,233.76 x 2,156.00 um, with 72 signal pins on
Metal3 at the west edge, 132 on Metal3 at the east edge, 108 on Metal2 at
the north edge and 44 on Metal2 at the south edge, and obstructions over
the whole block on Metal1 to TopMetal2. Its supply pins are the top grid's
TopMetal2 stripes (106 VDD and 108 VSS shapes, 35 and 36 stripes), each
reaching the west and east edges, as written by the router, so none had
to be added. The views script fails when a supply pin misses its layer or
an edge where the chip's grid feeds it, and failed so on a copy of the top
with its VDD pins removed (``has no VDD pin on TopMetal2``).

The SPEF of each corner is the flow's own extraction with the flow's
rules. The rules hold one nominal model, so the slow and fast files carry
the sign-off command's capacitance scale (1.12 and 0.88, resistance as
extracted) in their unit line, and the timing models of each corner are
written from that file. The lane's models therefore differ from those that
run C4's top was built and signed off with, which came from the nominal
extraction at every corner (section 2).

The committed LEF and Liberty views begin with a line that names ``make
views`` and the script, in place of the router's version line, and hold no
date or path. Two builds of the views from the same databases were equal
byte for byte. ``signoff run --only rebuilt`` passed 7 of 7 items at each
level, and failed on an altered copy (a lane clock tree arc 10% up, and the
top's height changed), as these lines show.

::

    fail views/lk_lane_func_slow.lib: 1 entries differ from build/views/lk_lane_func_slow.lib: lk_lane/clk/timing/cell_rise/values (1.21135 against 1.10123)
    fail views/lk_tracker.lef: differs from build/views/lk_tracker.lef

2. Timing models against extracted timing
-----------------------------------------

``make model-check`` times each level in each mode at each corner twice
on the same SPEF, once as its routed netlist and once as its model in a
wrapper with the same ports, with the mode's SDC read as before the tree
and the port drivers left out, as the models were written. It compares the
setup and hold slack at every input, the latest and earliest arrival at
every output (clock-to-output) and the clock tree arcs against the
earliest and latest clock arrival, and fails past 10 ps at a port or 5 ps
on the clock. The top is timed with the lanes by their models, as its
sign-off times them. The largest differences (model less extracted, ns) of
runs L9 and C4 are given in the following table. Shift gives the same
figures within 0.2 ps.

=================  ========  ========  =============  =============  ========
Level, mode,       Setup     Hold      Clock to out   Clock to out   Clock
corner             at input  at input  latest         earliest       arcs
=================  ========  ========  =============  =============  ========
lane func slow     -0.0001   +0.0001   +0.0024        -0.0005        0.0000
lane func typ      -0.0001   -0.0001   +0.0006        -0.0005        0.0000
lane func fast     +0.0001   +0.0001   +0.0005        -0.0004        0.0000
top func slow      -0.0001   -0.0001   +0.0058        -0.0026        0.0000
top func typ       -0.0001   +0.0001   +0.0021        -0.0020        0.0001
top func fast      -0.0011   -0.0001   +0.0023        -0.0013        0.0000
=================  ========  ========  =============  =============  ========

All 24 sessions passed. The top's reset pins are printed and not judged,
because their bound is a maximum delay that leaves out the clock latency,
which a Liberty arc cannot carry: the model reads their setup slack 2.26 ns
(``rst_n``) and 2.02 ns (``lite_rst_n``) higher at the slow corner than
the extracted top, so an integrator must restate that bound, as the
hand-off SDC does. With the SDC's port drivers kept on both sides
(``MODEL_DRIVERS=1``), the models' clock comes 10 to 16 ps later than the
netlist's (lane 15.4, 12.2 and 10.5 ps at slow, typ and fast, top 11.8,
9.9 and 9.0 ps), because a model lumps the clock net's wire into its pin
load, and the port figures move by the same amount.

The check was seen to fail on a bad input, the lane's slow model written
from the nominal extraction (as run C4's top used) against the slow SPEF.
That model reads clock-to-output up to 95 ps early (``tpl_req_col[7]``),
input setup up to 63 ps better and its clock tree arcs 31 to 34 ps early,
as these lines show.

::

    MODEL ERROR 114 clock_to_output_max differences over the margin of 0.01 ns, the largest -0.0945 ns at tpl_req_col[7]
    MODEL ERROR 1 insertion_max differences over the margin of 0.005 ns, the largest -0.0312 ns at clk

3. Lane clock insertion
-----------------------

The lane model's clock tree arcs equal the lane's own extracted tree at
every corner. Its earliest arc is the earliest register's arrival and its
latest arc the latest register's, without derates and at the slew that the
top gives the pin. The figures of run L9 with no pin driver (ns) are given
in the following table.

========  ==================  ==========================  ==============
Corner    Model arcs          Registers earliest, mean,   Arc midpoint
          earliest, latest    latest                      less mean
========  ==================  ==========================  ==============
slow      0.9376, 1.1012      0.9376, 1.0060, 1.1012      +0.013
typ       0.5967, 0.7069      0.5967, 0.6429, 0.7069      +0.009
fast      0.3996, 0.4820      0.3996, 0.4355, 0.4820      +0.005
========  ==================  ==========================  ==============

The latest arc lies 95, 64 and 47 ps above the lane's register mean, so a
tree builder that balanced a lane by its latest arc alone would leave it
early by that much. Run C4's tree did not: ``make top-clock-balance``, on
the lane model and nominal wires that run C4 was built with, shows each
lane's registers landing against the top's register mean as given in the
following table (ns, late arrival without derates, lanes 0 to 3).

==================================  ============================  ============================
Top database and wires              Slow                          Fast
==================================  ============================  ============================
4_cts, placement estimate           +0.011 -0.021 -0.019 +0.047    +0.033 +0.027 +0.029 +0.050
6_final, placement estimate         -0.008 -0.039 -0.036 +0.032    +0.025 +0.020 +0.022 +0.044
6_final, extracted                  -0.164 -0.148 -0.160 -0.097    -0.059 -0.028 -0.044 -0.024
==================================  ============================  ============================

The extracted row matches ``make flat-timing`` on run C4 within 7 ps (the
lanes' means 101 to 172 ps before the top's mean with derates at slow,
22 to 63 ps at fast). The cause is therefore neither the model's insertion
nor the tree's balancing against it, since the builder placed the lanes
within -21 to +47 ps of the top's mean on its own estimates. It is the
estimate of the top's clock wires. On the same final layout, extraction
moves the top's register mean from 2.127 to 2.420 ns at slow (+14%), and
each lane's pin from 1.06 to 1.12 ns to 1.23 to 1.28 ns (+12 to +16%). The
estimate falls short by about the same share everywhere, but a lane's
registers sit only about 1.2 ns down the top's tree plus 1.0 ns inside the
lane, and that inner part comes from the lane's extraction through the
model and does not grow. The lanes therefore land early by about 14% of
the inner 1 ns, 100 to 165 ps at slow and 25 to 60 ps at fast. On the
hand-off SPEF (capacitance 1.12 at slow) the offsets are -110 to -185 ps
at slow and -21 to -52 ps at fast.

The proposed fix, for ``flow/lk_tracker/clock.tcl``, is to delay each
lane's clock pin by the estimate's shortfall on the inner part. Either a
delay of 100 to 165 ps at slow, lane by lane, is put ahead of each lane
pin after the tree is built (``insert_buffer -load_pins`` on the pin's net,
since the builder ignores pin latencies), or the lanes are balanced after
the route on the extracted wires by the offsets of ``make
top-clock-balance``. Such a delay is about 2.3 times shorter at fast,
which turns the fast offsets of -24 to -59 ps into about +5 to +40 ps.
``make top-clock-balance`` checks the result on any build.

4. Lane boundary and port budgets
---------------------------------

``make lane-boundary`` times both levels flat on the hand-off SPEF of each
corner, and the same sessions with the lanes by their models, as the top's
sign-off times them. The worst slack (ns) on each lane placement's data
ports is given in the following table, flat first and by the models after
the slash. Functional mode leaves the scan ports out, since they carry no
data there. In shift the scan ports are timed.

=========  ===============  ===============  ===============  ===============
Lane       func slow setup  func slow hold   func fast hold   shift slow setup
=========  ===============  ===============  ===============  ===============
u_lane0    0.323 / 0.311    0.679 / 0.687    0.264 / 0.269    25.883 / 26.014
u_lane1    0.159 / 0.154    0.715 / 0.718    0.252 / 0.253    26.540 / 26.584
u_lane2    0.089 / 0.081    0.645 / 0.651    0.252 / 0.253    27.048 / 26.938
u_lane3    0.199 / 0.188    0.728 / 0.736    0.270 / 0.273    27.810 / 27.703
=========  ===============  ===============  ===============  ===============

Shift hold equals functional hold on every lane within 1 ps, except
``u_lane3`` at fast (0.230 flat, 0.256 by the models, at ``scan_in[0]``).
Every boundary path holds. Flat and model timing agree within 12 ps in
functional mode, and within 0.13 ns on the scan paths in shift. On the
nominal extraction (``make flat-timing``) the slow setup slacks are 0.18
to 0.26 ns higher.

The budget split cuts each boundary path at the lane pin and holds each
side to the lane's constraints, which give the spine 5.296 ns outside the
lane at every port, counted from the lane registers' mean arrival. The
worst margins on that split at the slow corner in functional mode (ns,
lanes 0 to 3) are given in the following table.

=================  ==================================  ==================================
Check, direction   Top side                            Lane side
=================  ==================================  ==================================
Setup, inputs      +3.338 +2.214 +1.638 +1.667         +0.529 +0.484 +0.524 +0.361
Setup, outputs     -1.237 -1.409 -1.264 -1.356         +0.624 +0.706 +0.762 +0.524
Hold, inputs       +0.287 +0.297 +0.382 +0.308         +0.551 +0.487 +0.540 +0.559
Hold, outputs      +0.095 +0.176 +0.101 +0.180         +0.392 +0.425 +0.387 +0.394
=================  ==================================  ==================================

At the fast corner every hold margin is positive (top side +0.046 ns least,
lane side +0.133 ns least). The lane side holds its budget in all four
placements. The top side does not at the lanes' outputs: from the window
and template request pins, the spine station computes the bank address
before its register (``u_read_sched.g_lane[1].u_station.win_addr_odd[8]``
takes 6.42 ns from ``u_lane1/win_req_level[1]``), where the budget leaves
it about 5.0 ns. That path passes flat only because the lane drives
``win_req_level[1]`` 0.66 ns after its mean, far inside its 2.4 ns. Other
request pins use more of the lane's share (``u_lane3/tpl_req_col[7]`` at
1.88 ns), so no single split of the cycle fits both sides at the request
ports, and one set of lane port budgets is not yet shown to hold. The
station could register the request at the lane's pins ahead of its
address logic, which adds a cycle to the window round trip (7 measured,
8 allowed) and changes the frozen RTL, or the lane's
constraints could give each request port the share that the station
leaves (about 1.0 ns), which the lane would then have to close again. In
shift the scan ports' 10 ns is claimed both at the top's scan ports and at
the lanes' pins (top side -0.64 to -2.95 ns), which the 40 ns shift period
absorbs (flat slack 25.9 ns least).

The lane's constraints now give the budgets by port group, the request
level, row and column 1.0 ns in the lane, and the split holds on both sides
in all four placements on lane run LB3 in top run CB3, as the run record
"Lane port budgets" (sections 2 and 3) gives with the figures before and
after.

5. Misses and what was not run
------------------------------

``make lane-boundary`` fails, on the budget split above and on the flat
setup slack at the slow corner on the hand-off SPEF, -0.181 ns (TNS
-0.371 ns at 4 endpoints), which these lines show.

::

    Worst setup paths (func_slow)
        -0.181  u_lane0/cfg_lim_h_q[2]$_DFF_PN0_/Q -> scan_out[4]
        -0.142  u_row_writer.u_channel.out_valid$_DFF_PP0_/Q -> u_read_sched.rd_addr_even[31]$_DFF_PP0_/D

The first is a scan chain's output in functional mode, timed only by the
4 ns budget that keeps the scan ports timed. The second is a top path that
the sign-off of run C4 reads at +0.278 ns: on its net from ``_44707_``
(0.15 pF on a 1x NAND) the flow's extraction holds about 11% more
capacitance than the sign-off command's, and 3% more over the whole top
(1,098 against 1,066 pF nominal). The hand-off SPEF at slow is therefore
more pessimistic than the sign-off's parasitics. Both misses and the
budget split are listed in ``signoff/pending``. ``make lane-boundary`` and
``make top-clock-balance`` are not part of ``make signoff``.

The lane models now come from the corner SPEF, so the top's stages see new
lane views and will be rebuilt from synthesis at the next build; the top's
views in ``views/`` were written from run C4, whose tree was built with the
nominal lane models. No top was rebuilt, no whole sign-off run was made,
and ``make views`` was not run from a clean checkout (the lane's stages
were rerun once at four threads and gave files equal to run L9's). The
model check compares each model with the layout it was written from. It
does not check the models against the sign-off command's own extraction.
