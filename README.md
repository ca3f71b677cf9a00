<!-- ---------------------------------------------------------------------------
README.md : what the block is and where it stands
---------------------------------------------------------------------------- -->

# lk_tracker

lk_tracker is the pyramidal Lucas-Kanade feature tracker of a drone vision
chip, on IHP SG13G2 at 126 MHz. It takes both frames' three-level pyramids
(640x360 base, 8-bit) on a 64-bit AXI4-Stream, keeps a rolling band of each
frame in sixteen 512x64 SRAMs, queues previous feature positions, tracks them
through three levels at 1/64 pixel in four hardened lanes (`lk_lane`), and
returns the results in order through a reorder buffer. Settings live behind
an AXI4-Lite port on a divided clock. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`.

![Placed top](doc/placed_top.png)

The picture is the placed top of run T5 (`runs/top_congestion.rst`): four
lanes in the west column with the row-stream channel between `u_lane1` and
`u_lane2`, the spine, the current-frame and previous-frame bank columns
with their pin channels, and the south strip with the feature queue and
reorder buffer. `doc/top_congestion.png` maps run T5's global-route
overflow (red horizontal, green upright, grey the macros), written by
`make top-congestion`.

## Targets and results

The figures come from the runs named in the table, on the RTL of commit
1aaa051 (lane RTL of commit 64d2581), with records in `runs/`; run T3 is on
the flow of commit 4ffb42a, run T4 on that of commit 0d2c5fd, and runs L7
and T5 on the lane outline and flow of commit 18820c0. Figures marked "est." rest on wires estimated from the
placement or on the global route. The table gives each target with its
measured value.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7, each lane alone 7 | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record written) | run L7, `runs/lane_signoff.rst` |
| Lane routed WNS / hold (sign-off) | 0 ns | +0.562 / +0.131 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um at 78% | run L7 |
| Lane cells (planned about 24,000) | 48,000 | 21,670 | run L7 |
| Top cells (planned about 19,000) | 38,000 | 31,786 | run T3 |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | run T3 |
| Starting utilization | 62% | 62.1% | run T5, `make top-check` |
| Top clock tree WNS / hold | 0 ns | +0.106 / +0.100 ns est., 7,252 buffers | run T5 |
| Top global route | no overflow | 16,360 over capacity, mostly at the p1 and p2 channel mouths; mid cut 1,382 wires on 1,851 tracks | run T5, `make top-congestion` |
| Top detailed route | 0 violations | does not converge (485,831 at 2,700 s in T2; 48,513 then 97,467 after two passes on T5's flow) | runs T2, V3 |
| Flat timing, both modes | 0 ns | func +0.099 setup, +0.085 fast hold est.; not run on extracted wires | run T5, `make flat-timing-placed` |
| Bus slack (bus plan) | 0 ns | +0.026 ns worst, est. | `doc/bus_plan.rst` |
| Scan flush, four-state reset | pass | pass (lane routed, top clock tree) | `make lane-scan-flush`, `top-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | `runs/function_checks.rst` |
| Top sign-off | SIGNOFF PASS | not run whole (no routed top) | `signoff/pending` |

## What is closed and what is open

Closed: the RTL of every unit at full size with its self-checking
testbench (eleven runs), the reference model and its cases, the protocol
models, and the lane, which passes a whole sign-off run from its GDS in its
narrower outline of 1,308.00 x 506.52 um (78% starting utilization), which
gives the top's spine 321.8 um. The
top has its designed floorplan at the outline that 62% starting
utilization gives, meets setup and hold at its clock tree (placement
estimates), and passes its floorplan, scan flush, equivalence and
early sign-off checks. The project's own checks (routed-level exit rules,
flat timing, bus figures, scan flush, four-state reset, utilization) are in
place, and the first issue of the bus plan is in `doc/bus_plan.rst`.

Open, each listed with its figure in `signoff/pending`: the top's global
route overflows, most of it upright in the spine and at the mouths of the
pin channels, so its detailed route does not converge and the top has no routed database, GDS, extracted
flat timing or whole sign-off run; the top has about 65% more cells than
planned; the clock balance across the levels has no script of its own yet;
some surviving mutants have no killing test; RTL freeze is not declared.
The design is not signed off. `runs/top_congestion.rst` gives the runs
behind the top's present flow and what is left: the mouths of the p1 and
p2 pin channels and the current-frame column between them.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through its clock tree and global
route with its floorplan check, early sign-off, equivalence and scan
flush. It prints `N passed, N failed` and exits non-zero on any failed
step.

`make signoff` rebuilds every level from its RTL to GDS, runs the
sign-off command whole on the lane and then the top, and runs the
project's own checks; it runs outside CI. Single stages are `make
lane-final`, `make top-cts`, `make top-groute` and so on; every stage
reruns only when the content of its inputs or the thread count changes.
Build results go to `build/`, which is never committed.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` with their versions and the steps they run, OpenROAD,
KLayout, Verilator, Python 3 and the IHP SG13G2 kit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator, protocol models |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, shared and by level |
| `scripts/` | floorplan, routed-level, scan, flat timing and bus checks |
| `tools/` | tool layer |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, bus plan |
| `runs/` | run table and records |
