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

The picture is the routed top of run T7 (`runs/top_first_signoff.rst`),
drawn from its placement: four
lanes in the west column with the row-stream channel between `u_lane1` and
`u_lane2`, the spine, the current-frame and previous-frame bank columns
with their pin channels, and the south strip with the feature queue and
reorder buffer. `doc/top_congestion.png` maps run T7's trial global-route
overflow (red horizontal, green upright, grey the macros), written by
`make top-congestion`.

## Targets and results

The figures come from the runs named in the table, on the RTL of commit
1aaa051 (lane RTL of commit 64d2581), with records in `runs/`; run T3 is on
the flow of commit 4ffb42a, run T4 on that of commit 0d2c5fd, runs L7
and T5 on the lane outline and flow of commit 18820c0, and run T7, the
routed top, on the flow of commit 2caf95d. Figures marked "est." rest on wires estimated from the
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
| Top cells (planned about 19,000) | 38,000 | 31,786 (33,736 by the sign-off command's count) | runs T3, T6 |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | runs T3 to T7 |
| Starting utilization | 62% | 62.1% | run T5, `make top-check` |
| Top clock tree WNS / hold | 0 ns | -0.002 / +0.100 ns est. | run T7 |
| Top global route | no overflow | 9,447 over capacity at the trial route, mostly at the p1 and p2 channel mouths; routed mid cut 1,173 wires on 1,851 tracks | run T7, `make top-congestion`, `doc/bus_plan.rst` |
| Top detailed route | 0 violations | 0 violations | runs T6, T7 |
| Flat timing, both modes | 0 ns | func setup -0.032 (2 endpoints), fast hold +0.112; shift passes; extracted | run T7, `make flat-timing` |
| Bus slack (bus plan) | 0 ns | row stream -0.006 ns, every other bus positive | run T7, `doc/bus_plan.rst` |
| Scan flush, four-state reset | pass | pass (both levels routed) | `make lane-scan-flush`, `top-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | `runs/function_checks.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass (LVS, IR, routing, levels, goals among them), 5 fail: setup -0.134 ns, slew, 2 antenna nets, 1 DRC fault, gate-level bench from a random start | run T7, `runs/top_first_signoff.rst` |

## What is closed and what is open

Closed: the RTL of every unit at full size with its self-checking
testbench (eleven runs), the reference model and its cases, the protocol
models, and the lane, which passes a whole sign-off run from its GDS in its
narrower outline of 1,308.00 x 506.52 um (78% starting utilization), which
gives the top's spine 321.8 um. The top has its floorplan at the outline
that 62% starting utilization gives, routes with no router violation,
reaches GDS with the lanes and SRAMs merged, and passes LVS, IR drop,
routing, equivalence, levels and its goals in a whole sign-off run, with
its floorplan, scan flush, four-state and early checks. The project's own
checks (routed-level exit rules, flat timing on extracted wires, bus
figures, scan flush, four-state reset, utilization, congestion map) run on
the routed top, and the bus plan's second revision in `doc/bus_plan.rst`
comes from it.

Open, each listed with its figure in `signoff/pending`: the top's setup at
the slow corner (-0.134 ns by sign-off, -0.032 ns by the flow) with a few
slew and load faults, two antenna nets and one NWell spacing fault, for an
ECO stage on the routed database; the SRAM clock lead; the gate-level bench
of the top from a random start, where a lane assertion fires before the
synchronized reset arrives; the trial global route's overflow, which the
detailed route clears; about 65% more top cells than planned; some
surviving mutants without a killing test; RTL freeze is not declared. The
design is not signed off. `runs/top_congestion.rst` gives the runs that
made the top routable.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through detailed routing and GDS
with its floorplan check, early sign-off, routed-level exit checks,
equivalence and scan flush on its final netlist. It prints `N passed, N failed` and exits non-zero on any failed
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
