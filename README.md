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

The picture is the placed top of run T1 (`runs/top_first_place.rst`): four
lanes in the west column, the spine, the current-frame and previous-frame
bank columns, and the south strip with the feature queue and reorder buffer.

## Targets and results

The figures come from the runs named in the table, on the RTL of commit
fb0c69d with the lane of commit 64d2581 and the flow of commit def7b87
(records in `runs/`). The table gives each target with its measured value.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | trial synthesis, `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,257 at 1 pixel = 12,314 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7 | bench run `latency` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane cells (planned) | about 24,000 | 20,565 synthesized | run L5 |
| Top cells (planned) | about 19,000 | 31,322 synthesized | run T1 |
| Lane outline at 72% start | 1,420.80 x 506.52 um | 71.3% | run L5 |
| Lane placed WNS, slow corner | at least -0.40 ns | +0.589 ns | run L5 |
| Lane routed WNS / hold | 0 ns | +0.393 / +0.100 ns, 0 DRC | run L5 |
| Top placed WNS, slow corner | at least -0.40 ns | -0.291 ns | run T1 |
| Top global route | no overflow | 130,846 over capacity; 1,460 wires at the mid-height cut against 1,088 tracks | run T1 |
| Die | 3:2, at most 7 mm2 | 3,204.48 x 2,140.00 um, 6.86 mm2 | floorplan of run T1 |
| Starting utilization | 62% | 63.6% | floorplan check of run T1 |
| Bench, coverage, mutants | all pass | pass at both levels | `runs/function_checks.rst` |
| Equivalence of last netlists | proved | lane routed and top placed netlists proved | CI |
| Sign-off | SIGNOFF PASS | not run whole | `signoff/pending` |

## What is closed and what is open

Closed: the RTL of every unit at full size with its self-checking testbench
(ten runs passing in the simulator), the reference model and its cases, the
lane at its planned outline through routing and GDS, the top placed on the
designed floorplan within the placed-timing target, and the equivalence of
both levels' last netlists with the RTL.

Open, each listed with its figure in `signoff/pending`: the top's global
route overflows at the spine, the top has about 65% more cells than planned,
the top's clock tree, routing and GDS, the whole sign-off run at both levels,
flat timing across the levels, the scan shift simulation, and the four-state
reset check. The design is not signed off.

## Building and testing

The test command is `bash .ci/run`. It runs the functional sign-off checks
(lock, design, bench, mutants) at both levels, the lane flow through detailed
routing with its floorplan check, early sign-off and abstract, the top flow
through global routing with its floorplan check and early sign-off, the
equivalence of each level's last netlist with the RTL, and the reference
model's self-test. It prints `N passed, N failed` and exits non-zero on any
failed step.

`make lane-final`, `make lane-abstract` and `make top-groute` rebuild the
layouts from committed files; every stage reruns only when the content of its
inputs changes. Build results go to `build/`, which is never committed.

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
| `scripts/` | floorplan, scan and utilization checks |
| `tools/` | tool layer |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
