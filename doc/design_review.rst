.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

========================
LK Tracker Design Review
========================

1. Findings
===========

The plan was reviewed three times, and every finding below was shown with a
failing case. R1 to R12 come from the first review, which was held on the
plan before design work and whose fixes were in the plan before the RTL was
written. S1 to S5 come from the second review, whose fixes the LK Tracker
Specification and the LK Tracker Interface carry. Not all of these preceded
the RTL. Section 2 gives the commit in which each of them landed. E1 to E5
come from one reading of the release 1.1 plan (spare cells, the ECO files
and the change of ID and STATUS[3]) for faults at limits, errors and mode
changes, and were fixed in that plan before its work began. G1 to G4 come
from one reading of the release 1.2 plan (the hand-off views closed by a
second metal-only ECO) in the same way, and P1 to P4 from one reading of
the release 2.0 plan (power recovery by clock gating on a new base).

The status column tells which tests exist and pass now and which are
planned. The bench runs pass at P = 1 at the slow-corner period. The protocol
models run outside the continuous checks (make model), and no run record
holds their results yet. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - A feature at base row 100 with a limit of one pixel a level must keep
       35 level-0 rows in a 32-row band until its last level-2 row lands, so
       the band fills and stalls for ever.
     - High
     - Band of 36, 20 and 12 rows, limit registers clamped to the span the band
       holds.
     - Protocol models (band span), bench maxdisp
     - maxdisp passes, models exist
   * - R2
     - A feature near an image edge waits for rows below the image, or reads
       another row's words beside it.
     - High
     - Row and column addresses clamped to each level's image, only in-image
       rows counted.
     - Bench edges
     - Passes
   * - R3
     - With the reset synchronizers in the scan chains, a shifted 0 resets a
       whole domain during shift.
     - High
     - ``test_mode`` bypasses every synchronizer and reset copy, whose flops
       stay out of the chains.
     - Bench reset_min (shift part), scan shift simulation, crossings in both
       modes
     - Passes: reset_min (shift part) on the RTL and on both netlists, the
       scan flush through every chain at both levels (make lane-scan-flush,
       top-scan-flush), and crossings in the whole sign-off runs L9 and C4
   * - R4
     - A setting written while features run lets a lane read rows that the
       band has already released.
     - Medium
     - Working set on ``clk``, loaded only while nothing is queued or running.
     - Bench lite, reset_min, protocol models (reload)
     - Passes, models exist
   * - R5
     - A counter on ``lite_clk`` counts only half of back-to-back results, and
       a clear held for two ``clk`` cycles loses an event.
     - Medium
     - Counters on ``clk``, each write reaches ``clk`` as one event.
     - Bench backpressure (back-to-back drain), counter checks in every run
     - Passes
   * - R6
     - A row written one beat a cycle holds its pair for 80 cycles and stalls
       every lane's windows.
     - High
     - Two beats of a 16-pixel group written together, throughput counted
       once rows are stored.
     - Bench latency (paired and lone beats), workload
     - Passes
   * - R7
     - With one window buffer the rows of the next window overwrite rows still
       being warped under the slot rotation.
     - Medium
     - Two window and two template buffers a lane, requests timed from the
       rotation.
     - Bench workload at the full iteration count
     - Passes
   * - R8
     - The slot memory sees a first-iteration write and the next slot's read
       in one cycle.
     - Medium
     - The write takes exactly the cycle of the read it replaces.
     - Bench workload iteration interval
     - Passes
   * - R9
     - With results held, feature 257 overwrites the reorder-buffer entry of a
       live result.
     - Medium
     - ``s_feat_tready`` falls once 256 features are outstanding, counted
       as the LK Tracker Interface, section 2.3, gives.
     - Bench backpressure, protocol models (depth)
     - Passes, models exist
   * - R10
     - Dedicated return buses put about 1,290 wires across the spine's mid
       height against at most 914 tracks.
     - High
     - Segmented return bus shared by window and template rows, shared
       dispatch and result buses, registers at the north end.
     - Top global route with the mid-height congestion figure
     - Passes in the routed top: run C4 puts 1,151 wires across the cut
       against 1,851 tracks (doc/bus_plan.rst). Run T1 had 1,416 against
       1,088; the trial global route of C4 still counts 6,289 tracks over
       capacity, mostly upright in the spine, which the detailed route
       clears (runs/top_congestion.rst, runs/top_closure.rst)
   * - R11
     - A 1,400 x 480 um lane starts at 77% and overflows once the tree and
       repair are added.
     - High
     - Lanes of 1,420.80 x 506.52 um near 72%, one full-size lane placed and
       globally routed before the outline is frozen.
     - Lane placement and global route
     - Passes: run L5 starts at 71.3% in the planned outline, overflow 17 at
       global route, routed with no DRC violation; the lane was then narrowed
       to 1,308.00 x 506.52 um for the top's spine, and run L7 starts at 78.0%
       there and routes with no DRC violation (runs/lane_signoff.rst)
   * - R12
     - A 40 um pin channel faces 696 bank pins and about 220 nets and cannot
       be routed.
     - Medium
     - Pin channels of 80 um, a bank column of 1,851 um.
     - Top global route
     - Passes in the routed top: every channel of run C4 is under its
       tracks (doc/bus_plan.rst). Run T1 overflowed; the trial global route
       of C4 still counts 2,273 tracks over capacity in the current-frame
       column, which the detailed route clears (make top-congestion)
   * - S1
     - The plan's span of 28 + 8 D2 + 2 D1 + D0 rows already fills the 36-row
       band at a level-2 limit of one pixel, so no usable limit remains.
     - High
     - Vertical-only limits LIM_V2 and LIM_V, span 27 + 4 c2 + c0 rows within
       the 36-row band.
     - Bench maxdisp
     - Passes
   * - S2
     - Nothing ties a feature to its frame pair or fixes the order of features,
       so a feature can be tracked on the wrong frames or wait for rows already
       gone.
     - High
     - Pair parity bit, features in rising y, rejects with status 3.
     - Bench mixed, lost
     - Passes
   * - S3
     - After a core reset in mid-frame the row counters restart at 0 while the
       stream is in the middle of an image, so every later row is misnumbered.
     - High
     - Start-of-image bit, beats discarded until it arrives for each frame and
       level.
     - Bench core_reset
     - Passes
   * - S4
     - An asynchronous reset of one domain changes registers that the other
       domain is capturing.
     - High
     - Resets asserted and released synchronously, each domain in its own
       clock.
     - Bench reset_min, lite
     - Passes
   * - S5
     - Nothing bounds the skew between the ``clk`` and ``lite_clk`` pins, so
       the paths between the two clocks are timed without it and may fail on
       the chip.
     - Medium
     - 150 ps bound in the LK Tracker Interface, added to the inter-clock
       uncertainty in the constraints.
     - Timing of both clocks at the top
     - Passes in run C4: sign-off timing and flat timing include the 150 ps
       between the clocks, and in the flat timing the worst fast-corner hold
       path of the block, ``lite_clk`` to ``clk`` in ``lk_regs``, keeps
       +0.109 ns
   * - E1
     - A new net from the reorder buffer to the flag breaks the antenna
       ratio. The top's antenna repair then creates and legalizes diodes,
       the routed-level repair resizes and buffers, and the lane's former
       ECO file removed and replaced fill, so cells are added or moved and
       the base layers change.
     - High
     - The ECO stage calls no repair, placement or filler command. It checks
       antennas and router DRC and fails on any marker, which a change-list
       entry onto a spare diode or buffer mends. The frozen check starts
       from the final database with fill.
     - ECO sign-off with [frozen] keeping placement and base_layers, goals
       of 0 on cells added, removed, resized and moved
     - Passes on run X5: frozen check with placement and
       base layers kept, 0 cells added, removed, resized or moved, 88 nets
       rerouted (release 1.1 ECO record, section 4)
   * - E2
     - An incremental global route on the routed top in a fresh session
       stops on congestion (the trial route counts 10,301 over), or, with
       congestion allowed, leaves shorts in the spine rows as earlier
       detailed routes did.
     - Medium
     - The ECO routes with the top's own layer settings and hooks,
       congestion allowed, a 1,200 s deadline, and fails on any router
       marker.
     - ECO stage in CI and in make signoff, with its route time and marker
       count recorded
     - Passes on run X5: route of 2 s, 0 markers (264 s on
       the first base); the stage is in CI and make signoff
   * - E3
     - The sign-off command allows twelve bench runs and the design has
       twelve, so a new run for the flag or for survivor 1 fails the design
       check, and an extra bench does not count at a release.
     - Medium
     - The new cases go inside existing runs, in the patch of release 1.1,
       with all runs under 40 s together.
     - ECO configuration's bench and mutant checks, with a mutant in the new
       logic caught
     - Passes: the ECO configuration's twelve runs take
       24.8 s, and two planted faults of the new logic fail the bench. The
       default mutant draw holds no mutant of the new logic
   * - E4
     - LOST_COUNT counts a registered event one cycle after the handshake. A
       flag set from the handshake itself is set in cycle N-1 and cleared by
       a CLEAR in cycle N, reading 0 while LOST_COUNT reads 1, and its set
       term hangs on the 3.6 ns input delay of ``m_res_tready``.
     - High
     - The flag is set from a registered status-3 event of the same stage as
       LOST_COUNT's, with the counters' rule for an event in the clear's
       cycle.
     - Directed cases with a CLEAR in the event's own cycle and one cycle
       before it
     - Passes: the lite run sweeps a rejected result across
       a CLEAR's cycle, and a flag set from the handshake fails it
       (function checks record, section 9)
   * - E5
     - Beside the register block the nearest chain can be the ``lite_clk``
       chain, which mixes clocks in shift, and a leaf that lands later than
       the counters' makes the ``lite_clk`` to ``clk`` clear path (+0.108 ns
       fast hold, the block's least) negative.
     - High
     - The flag's flop hangs on a leaf of the counters and takes their reset
       copy. The event's flop, the twin of ``lost_event``, takes that flop's
       leaf and reset. Each joins a ``clk`` chain before a flop of its own
       leaf. The ECO stage times the new paths at both corners.
     - Flat timing and the ECO's sign-off in both modes, scan flush on the
       ECO'd top
     - Passes on run X5: the flag flop on a counters'
       leaf, the event flop on a reorder leaf beside ``lost_event``'s, which
       has no room; new paths +2.307 ns setup and +0.190 ns hold, flat
       timing in both modes and the scan flush pass
   * - G1
     - ``make lane-boundary`` stands in neither ``make signoff`` nor CI, so
       release 1.1 shipped with hand-off views that fail the block's own
       budgets while the sign-off command passed.
     - High
     - ``make signoff`` runs the lane boundary, the model check and flat
       timing on release 1.2's views and ECO'd top, and fails when any
       fails. CI runs them after the ECO stages.
     - ``make signoff`` with the boundary step on release 1.1's views, and
       on release 1.2's
     - Passes: on release 1.1's views the target ends with ``failed:
       lane-boundary``, and on release 1.2's the boundary passes in every
       session (release 1.2 ECO record, section 7)
   * - G2
     - In shift the lane's reset copies pass the core synchronizer's second
       flop, but the lane's shift constraints took the reset budget from the
       functional period, so the top's 5.46 ns to ``u_lane0``, a real path
       against the 40 ns shift clock, missed its share by 0.760 ns, and an
       ECO on that net would spend spares on a constraint error.
     - Medium
     - The budget comes from the shift period in the lane's shift
       constraints. The flush bench holds each lane's ``rst_n`` steady from
       the second ``clk`` edge after release, and the specification says
       that shift starts no earlier.
     - Shift sessions of ``make lane-boundary``, and the reset watch of the
       top's flush bench on good and bad netlists
     - Passes: shift sessions pass with the lane's layout unchanged; the
       watch holds for 10,107 cycles on run Y2 and fails on a netlist with a
       lane pin on a scan flop and on one with the pin a cycle late
   * - G3
     - The generator counted every ``spare_*`` cell free by its name, so a
       list on release 1.1's ECO'd top could take cluster 27's inverter,
       which drives STATUS[3], and the stage would move its input off that
       live net without a word.
     - High
     - A spare is free only while its inputs are open or on a spare tie net
       and its outputs have no load. The stage refuses a line that moves a
       pin off a net that is neither a spare tie net nor named in the line.
     - One bad list and one bad plan for each refusal
     - Passes: the stage stops on release 1.1's list without the old nets
       and on a list that takes cluster 27's inverter, and the generator on
       a plan that asks for a used buffer (release 1.2 ECO record,
       section 4)
   * - G4
     - A list that closes the misses can take margin from other endpoints
       through the neighbours that the route moves, and a rerouted-net bound
       fitted to the measured count shows nothing.
     - Medium
     - Floors on every endpoint near zero and on the worst figures of both
       readings, watched endpoints on the hand-off reading in the ECO stage,
       and a bound on rerouted nets written before the route.
     - The before-and-after table of release 1.2 and the frozen goals of
       its sign-off configuration
     - Partly met: the first route rerouted 166 nets against the bound of
       36, and the route was fixed to hold the neighbours (29); the floors
       hold for the setup list and the worst figures, but 11 output hold
       endpoints and 14 top-side hold shares read 0.001 ns lower, which
       stands as an unmet floor
   * - P1
     - An enable registered beside its gate loads the group one cycle late:
       a request station would grant a request with the previous address,
       and a lane's response registers would take row r+1's data under row
       r's valid.
     - High
     - No enable is delayed by a register. Synthesis gates only registers
       that hold through their own enable multiplexer, from the RTL's own
       enable, and the one RTL change (the lane's response registers) takes
       the valid pins themselves as its enable.
     - The locked bench's ``latency``, ``lanes`` and ``lite`` runs on the RTL
       and, through the command's gate-level simulation, on both levels'
       netlists; the gates' enable checks in the command's timing, flat
       timing and the lane boundary
     - Passes: no gate's enable is registered; the ``latency``, ``lanes``
       and ``lite`` runs pass on the RTL and on both levels' synthesized
       and final netlists in the command's gate-level simulation (runs Z6
       and Z12); the 1,296 gate enables keep +0.116 ns of setup and +0.240
       ns of fast hold in flat timing at the sign-off corners' extraction,
       and the command's timing passes in both modes
   * - P2
     - A register that returns to zero each idle cycle for an OR-merged bus
       (``lk_lane_station``'s ``result_data``) keeps lane 0's result once
       gated by its valid, and that result is ORed into later ones.
     - High
     - Synthesis gates only registers that hold through their enable
       multiplexer, so ``result_data`` keeps its free-running clock. An RTL
       change of such a register loads it in its valid cycle and in the cycle
       after.
     - The locked bench's ``lanes`` and ``workload`` runs on both levels'
       final netlists
     - Passes: ``result_data`` keeps its free-running clock, and a change
       that loaded it in its valid cycle and the one after was tried and
       not kept, since synthesis gated nothing by it; the ``lanes`` and
       ``workload`` runs pass on both levels' final netlists
   * - P3
     - Gating written into the RTL moves the mutant draw while the bench
       cannot gain a test.
     - High
     - Gates are inferred from the unchanged RTL with synthesis's hints for
       equivalence. The one RTL change was made where the power record showed
       the lane above its target, and kept after the command's draw of the
       changed RTL stayed within the bars.
     - The command's mutants at both levels on release 2.0, and the hinted
       equivalence of the gated netlists
     - Passes: the lane's draw of the changed RTL keeps 90% and 85% with
       the same survivors, the top's moves one mutant onto the new enable,
       which is caught, and keeps 90% and 90%; equivalence with the hints
       passes at both levels, and the command's own equivalence passes
   * - P4
     - The first enable-time rule left out the setup uncertainty, the launch
       and gate clock arrivals under OCV and the launch's clock-to-output,
       and overstated the time by about 1.1 ns.
     - Medium
     - The rule of the LK Tracker Specification (section 10.1) counts them,
       and the timing of the gates' enable pins is read, not estimated.
     - The command's timing in both modes at the slow corner with the gates'
       enable checks
     - Passes: the command's timing passes in both modes at every corner
       with the gates' enable checks (runs Z6 and Z12); flat timing at the
       sign-off corners' extraction reads the least enable setup at
       +0.116 ns

2. Fixes of the Second Review
=============================

The first RTL commit is 9cd86b9, and the RTL was frozen at commit adeae4d.
Of the design files, only the reference model and the package (commit
850571b) precede the RTL. The specification, the interface and this table
were first committed in 299a2ea, after the RTL, and no record of the second
review is older. The commits in which each fix of the second
review landed are given in the following table, from the commit messages and
the run records, in commit order.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - ID
     - Change and commits
     - Against the RTL
   * - S1
     - 850571b: the reference model clamps LIM_V2 and LIM_V and derives the
       row margins c0, c1 and c2. 9cd86b9: ``lk_regs`` clamps the limits and
       passes the margins to the scheduler. 299a2ea: the specification states
       the span of 27 + 4 c2 + c0 rows (section 4.3).
     - Before the RTL in the reference model, and in the RTL from its first
       commit. Written into the specification after the RTL.
   * - S2
     - 850571b: the feature word carries the pair parity bit, and the
       reference model rejects a feature outside the image or out of order
       with status 3. 9cd86b9: the scheduler checks pair, order and late rows.
       fb0c69d: the late test, which had judged a head late in every cycle and
       rejected in-image features of a full band, takes the west station's
       exact row count and spares a protected head. 355a52e: the protocol
       models, whose counterexamples settled the late test, its protection
       rule and the feature source's obligations (specification, section 8).
       7b6ec5b: the pair-rule gaps that the models show are listed as
       pending.
     - The parity bit and the order rule before the RTL, in the reference
       model. The late rule was fixed after the RTL (fb0c69d) and settled by
       the protocol models after it (355a52e), both before the freeze. The
       pair rules are still open after the freeze (``pair_rules`` in the
       pending list).
   * - S3
     - 9cd86b9: bit 4 of ``s_rows_tuser`` marks the start of an image, and
       the row station discards beats until it arrives. The reference model
       has no such bit. b1d1b28: bench run core_reset. 299a2ea: the
       specification (section 2.2) and the interface (section 2.2).
     - With the first RTL commit, not before it. Written into the documents
       after the RTL.
   * - S4
     - 9cd86b9: both synchronizers take their reset on their own clock with
       no asynchronous reset, and each lane's copy is a plain flop.
       fb0c69d: the lane copies take the synchronizer's second flop.
       1aaa051: fourteen copies for the top's regions join the lane copies,
       and every copy enters reset with the synchronized reset and leaves it
       one cycle later (specification, section 2.2). 3e1045e and adeae4d: the
       lane's checks wait for a reset of six cycles, since a random start
       gave a lane a reset pulse of one or two cycles.
     - The synchronizers with the first RTL commit. The copies changed after
       the RTL (fb0c69d, 1aaa051), and the checks at the freeze itself
       (adeae4d).
   * - S5
     - 299a2ea: the interface and the specification (both section 2.1)
       bound the pin skew at 150 ps. def7b87: the constraints of both modes
       add it to the uncertainty between ``clk`` and ``lite_clk``. cd4871a:
       run C4 times it on the routed top.
     - No RTL change. Written and constrained after the RTL, and timed on a
       routed top after the freeze.

3. Open Points
==============

S2's pair rules and the surviving mutants stay open in the pending list. The
reset_min run passes from random start states (seeds 1 to 4) since the lane
checks wait for the lane's reset (commits 3e1045e and adeae4d), and the scan
shift simulation and the crossing checks have run (R3).
