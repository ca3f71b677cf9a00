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

## Release 1.0

Release 1.0 is run F1: the RTL of commit adeae4d, frozen, through the flow,
constraints and scripts of commit e503f56, built at eight threads. Both
levels give SIGNOFF PASS in a whole run of the sign-off command on it (lane
30 checks, top 31, `runs/release_signoff.rst`), and the figures below come
from those runs and from the project's own checks on the same build, made
at commit f0d8fd9, whose flow files equal commit e503f56's. The same
layouts also pass the command's release bars (`signoff run --release`,
lane 31 checks, top 32 with the record check). `doc/release.rst` lists
what the release holds.

## Targets and results

The table gives each target with its value in run F1. Figures marked
"est." rest on wires estimated from the placement or on the global route.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7 | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run F1, `runs/release_signoff.rst` |
| Lane routed setup / hold (sign-off) | 0 ns | +0.255 / +0.123 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um at 78% | run F1 |
| Lane cells (planned about 24,000) | 48,000 | 21,693 | run F1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run F1, `runs/release_signoff.rst` |
| Top routed setup / hold (sign-off) | 0 ns | +0.214 / +0.109 ns, 0 DRC, LVS clean | run F1 |
| Top cells (planned about 34,000) | 38,000 | 33,808 by the sign-off command's count | run F1 |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | run F1 |
| Starting utilization | 62% | 62.3% | run F1, `make top-utilization` |
| IR drop, top | 2% | VDD 0.50%, VSS 0.21% | run F1 |
| IR drop, lane | 1% | VDD 0.026%, VSS 0.022% | run F1 |
| Power, workload at the typical corner | | 110.2 mW (lane alone 15.72 mW) | run F1 |
| Top global route | no overflow | 10,301 over capacity at the trial route (est.), mostly upright in the spine; the detailed route clears it, mid cut 1,283 wires on 1,851 tracks | run F1, `make top-congestion`, `doc/bus_plan.rst` |
| Top detailed route | 0 violations | 0 violations | run F1 |
| Flat timing, both modes | 0 ns | func setup +0.179, fast hold +0.108; shift passes; hand-off SPEF +0.051 | run F1, `make flat-timing`, `make lane-boundary` |
| Lane clock landing against the top's mean | 0.15 ns | +0.000 to +0.050 ns slow, +0.007 to +0.022 ns fast | run F1, `make flat-timing` |
| SRAM clock lead over the output registers | 0.5 ns | 0.107 to 0.251 ns slow | run F1, `make flat-timing` |
| Bus slack (bus plan) | 0 ns | every bus positive, row stream +0.179 ns the least | run F1, `doc/bus_plan.rst` |
| Lane port budgets, four placements | 0 ns | every side positive, least +0.041 ns setup and +0.019 ns hold (top side of `res_gnt`, `u_lane0`) | run F1, `make lane-boundary` |
| Timing models against their layouts | integration margin | 24 of 24 | run F1, `make model-check` |
| Scan flush, four-state reset | pass | pass (both levels routed) | `make lane-scan-flush`, `top-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | run F1, `runs/function_checks.rst` |

## What is closed and what is open

Both levels are signed off on run F1: the lane passes a whole sign-off run
from its GDS, and the top, with the four lanes and 19 SRAMs merged, passes
its whole run, which reads the lane's own report for its power and levels
checks. The project's own checks pass on the same build: routed-level exit
rules at both levels, flat timing on extracted wires in both modes, the
lane landing and SRAM lead bounds, lane-boundary slack on the hand-off SPEF
in all four placements, the timing models against their layouts, bus
figures, scan flush at both levels, four-state reset and utilization.
One call of `make signoff` on a clean checkout of commit 6fd901b, at the
default eight threads, rebuilt both levels to GDS with the same layouts and
figures, passed every project check, and gave SIGNOFF PASS at both levels
in 49 minutes, its record check within 2% of `runs/signoff.csv`
(`runs/release_signoff.rst`, section 5). Its lock check had no locked
limits to compare in that folder, and the runs on the main build passed it.

The RTL is frozen at commit adeae4d. A change from here on is an ECO on
the routed database.

Open, each listed in `signoff/pending` with its figures: the trial global
route's overflow, which the detailed route clears and three attempts did
not remove (`runs/top_groute.rst`), and the surviving mutants, of which one
at the top has no killing test and the others are argued equivalent at the
ports, not proved (`runs/function_checks.rst`). A probe with a stricter
copy of the kit's antenna deck, which also counts a driver joined only on a
higher metal, found no marker in run C4's GDS; it was not run on F1, is not
a project check and was not seen failing on a bad input. The records of the
runs that led here are listed in `runs/index.rst`.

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
The default is eight threads (`THREADS`), the release build's count, since
placement and routing repeat exactly only at one thread count.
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
| `doc/` | specification, interface, design review, bus plan, integration notes, release note |
| `runs/` | run table and records |
