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

![Routed top](doc/routed_top.png)

The picture is the routed top of run F1, with its cells, wiring and macros:
four lanes in the west column with the row-stream channel between `u_lane1`
and `u_lane2`, the spine, the current-frame and previous-frame bank columns
with their pin channels, and the south strip with the feature queue and
reorder buffer. `doc/routed_lane.png` is the routed lane, and
`doc/top_congestion.png` maps run F1's trial global-route overflow.

## Status of run F1

Run F1 (the current flow, RTL of commit adeae4d) rebuilt the lane with the
lane port budgets by group and the top with the row station and writer
placed by design, the bank SRAM clock lead and the lanes' clock landing
(`runs/top_row_stream_clocks.rst`, `runs/lane_port_budgets.rst`). Its
project checks pass: routed-level exit checks at both levels, flat timing
in both modes (func setup +0.179 ns, fast hold +0.108 ns; lanes land +0.000
to +0.050 ns from the top's mean, SRAM leads 0.107 to 0.251 ns), `make
lane-boundary` on the hand-off SPEF (every lane port budget held on both
sides in all four placements), `make model-check` (24 of 24) and the bus
figures (row stream +0.179 ns, longest net 2,837.8 um against C4's
3,634.8). The sign-off command's partial runs on F1 passed design, bench,
size, slack (lane setup +0.255 / hold +0.123 ns, top +0.214 / +0.109 ns),
power, routing, placement and exceptions at both levels. No whole sign-off
run was made on F1, so F1 is not signed off; the last signed-off layouts
are runs L9 and C4, described below. `runs/signoff.csv` still holds the
figures of L9 and C4.

## Targets and results

The figures come from the runs named in the table, with records in
`runs/`. Runs L9 (lane) and C4 (top) ran the flow of commits 12a45b4 and
ed5688b, whose files they share with the current commit, on the RTL of
commit adeae4d (top RTL unchanged since commit 1aaa051); the earlier runs
are on the commits that their records name. Figures marked "est." rest on wires estimated from the
placement or on the global route. The table gives each target with its
measured value.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7, each lane alone 7 | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record written) | run L9, `runs/lane_signoff.rst` |
| Lane routed WNS / hold (sign-off) | 0 ns | +0.488 / +0.122 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um at 78% | run L9 |
| Lane cells (planned about 24,000) | 48,000 | 21,670 | run L9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (record written) | run C4, `runs/top_closure.rst` |
| Top routed WNS / hold (sign-off) | 0 ns | +0.159 / +0.136 ns, 0 DRC, LVS clean | run C4 |
| Top cells (planned about 19,000) | 38,000 | 33,789 by the sign-off command's count | run C4 |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | runs T3 to C4 |
| Starting utilization | 62% | 62.2% | run C4, `make top-utilization` |
| IR drop, top | 2% | VDD 0.54%, VSS 0.19% | run C4 |
| Power, workload at the typical corner | | 110.2 mW (lane alone 15.7 mW) | runs C4, L9 |
| Top global route | no overflow | 6,289 over capacity at the trial route, mostly upright in the spine; routed mid cut 1,151 wires on 1,851 tracks, every pin channel under its tracks | run C4, `make top-congestion`, `doc/bus_plan.rst` |
| Top detailed route | 0 violations | 0 violations | runs C2 to C4 |
| Flat timing, both modes | 0 ns | func setup +0.135, fast hold +0.109; shift passes; extracted | run C4, `make flat-timing` |
| Bus slack (bus plan) | 0 ns | every bus positive, row stream +0.193 ns the least | run C4, `doc/bus_plan.rst` |
| Scan flush, four-state reset | pass | pass (both levels routed) | `make lane-scan-flush`, `top-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | `runs/function_checks.rst` |

## What is closed and what is open

Both levels are signed off: the lane passes a whole sign-off run from its
GDS (run L9) and the top, with the four lanes and 19 SRAMs merged, passes
its whole run with 30 checks (run C4), and the project's own checks pass on
those builds (routed-level exit rules at both levels, flat timing on
extracted wires, bus figures, scan flush at both levels, four-state reset,
utilization). One call of `make signoff` on a clean checkout of commit
cd4871a, at the default four threads, rebuilt both levels to GDS in 9
minutes with the same figures, passed every project check, and gave
SIGNOFF PASS at both levels in 55 minutes in all, its record check within
2% of runs/signoff.csv; its lock check had nothing to compare in that
folder, which runs L9 and C4 passed.

The RTL is frozen at commit adeae4d. The synthesized netlists have 21,670
cells (lane) and 33,789 (top) by the sign-off command's count, the routed
standard-cell areas are 503,835 um2 (lane) and 765,954 um2 (top), and the
outlines are 1,308.00 x 506.52 um (lane) and 3,233.76 x 2,156.00 um (top).
A change from here on is an ECO on the routed database.

Open, each listed in `signoff/pending`: the trial global route's overflow,
which the detailed route clears; about 78% more top cells than planned,
within the limit; the SRAM clock lead, which the plan allows up to 0.5 ns
and no script sets, since the read paths pass with the output registers at
the pins; the scheduler's reset copy serving 1,065 pins against the
planned 800; the read sequencers' deep logic, which meets timing; and some
surviving mutants without a killing test. A probe with a stricter copy of the kit's
antenna deck, which also counts a driver joined only on a higher metal,
found no marker in run C4's GDS; it is not a project check and was not
seen failing on a bad input.
`runs/top_congestion.rst` gives the runs that made the top routable and
`runs/top_closure.rst` those that closed it.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through detailed routing and GDS
with its floorplan check, early sign-off, routed-level exit checks,
equivalence and scan flush on its final netlist. It prints `N passed, N failed` and exits non-zero on any failed
step.

`make views` builds the hand-off views of both levels into `build/views`:
the merged GDS of the top, each level's LEF abstract, final netlist, SPEF
at each corner, and timing model and SDC in each mode at each corner. The
LEF and Liberty views are committed in `views/`, where the sign-off
command's rebuilt check compares them with a build, and `make
views-update` renews them. `make model-check` holds each model to its
level's extracted timing, `make lane-boundary` gives flat slack and the
lane port budget split at every lane placement, and `make
top-clock-balance` shows where the lanes' registers land against the
top's (`runs/views_and_models.rst`).

`make bench` runs every testbench run in the simulator, as the sign-off
command runs them in Verilator. `make signoff` rebuilds every level from its RTL to GDS, runs the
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
| `scripts/` | floorplan, routed-level, scan, flat timing, bus, timing model and clock landing checks |
| `tools/` | tool layer |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `views/` | LEF and Liberty views of both levels, written by `make views` |
| `doc/` | specification, interface, design review, bus plan |
| `runs/` | run table and records |
