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

The picture is the routed top of release 2.0 (run Z12), with its cells,
wiring and macros: four lanes in the west column with the row-stream
channel between `u_lane1` and `u_lane2`, the spine, the current-frame and
previous-frame bank columns with their pin channels, and the south strip
with the feature queue and reorder buffer. `doc/routed_lane.png` is the
routed lane of run Z6, and `doc/top_congestion.png` maps run Z9's trial
global-route overflow.

## Release 2.0

Release 2.0 recovers power on a new base and is the hand-off. It passes
its sign-off at both levels and the project's flat checks at the sign-off
corners' extraction. Both levels are laid out again from
the RTL with release 1.1's change folded in, so its function, ports,
registers and ID (0x4C4B5402) are release 1.1's, and the testbench is
release 1.1's, unchanged. Synthesis infers a latch-based clock gate for
every group of four or more registers that holds through its enable
multiplexer (176 gates in a lane, 392 at the top), the flow joins their
test enables to `test_mode`, and one RTL change lets a lane's 203 response
registers load only with a response. The workload power falls from 110.8
mW to 73.96 mW for the block and from 15.86 to 9.92 mW for a lane,
against targets of 75 and 10.5 mW. After the route, 30 cell changes on the
top (`eco/lk_tracker_timing.changes`) close flat timing, the lane boundary
and the row-stream bus. The outline, floorplan, lane placements, pins,
grid and spares are release 1.2's. `runs/release_2_0.rst` records the
work, `runs/power_record.rst` the power of both releases, and
`doc/release.rst` is the release note. The figures below come from commit
f760e5a.

Releases 1.x are rebuilt outside the project folder, from a clone at their
commit, since the locked testbench is now release 1.1's: release 1.2 (runs
S4 and Y2) by `git checkout e8997fa && make signoff`, release 1.1 (runs S4
and X5) by `git checkout 8cef798 && make signoff`, and release 1.0 (run F1)
by `git checkout 18722e8 && make signoff`, each with its own figures.

## Targets and results

The table gives each target with its value in release 2.0. Figures marked
"est." rest on wires estimated from the placement or on the global route.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, workload at the typical corner, block | 75 mW | 73.96 mW (top's own cells 34.29 mW, each lane 9.92 mW); release 1.2 110.8 mW | run Z12, top sign-off |
| Power, workload at the typical corner, lane | 10.5 mW | 9.92 mW; release 1.2 15.86 mW | runs Z6, Z10, lane sign-off |
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7, that of a lone feature | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run Z10 on the layout of run Z6 |
| Lane routed setup / hold (sign-off) | 0 ns | +0.220 / +0.110 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um | runs Z6, Z10 |
| Lane cells (planned about 24,000) | 48,000 | 19,543 by the sign-off command's count | run Z6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks | run Z12 |
| Top routed setup / hold (sign-off) | 0 ns | +0.206 / +0.110 ns, 0 DRC, LVS clean | run Z12 |
| Top cells (planned about 34,000) | 38,000 | 29,255 by the sign-off command's count | run Z12 |
| IR drop, top / lane | 2% / 1% | VDD 0.61%, VSS 0.19%; lane VDD 0.021%, VSS 0.020% | runs Z12, Z10 |
| Clock gates, top / lane | | 392 inferred and 16 in the RTL holding 3,731 registers; 176 and 46 holding 4,264 of 4,878 | runs Z12, Z10 |
| Spares, register to nearest cluster | lane 180 um, top 300 um | 172.8 um (20 clusters), 282.9 um (33 clusters) | runs Z6, Z12, `make lane-check`, `make top-check` |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | run Z12 |
| Top global route | no overflow | 10,641 over capacity at the trial route (est.); the detailed route clears it | run Z9, `make top-congestion` |
| Top detailed route | 0 violations | 0 violations, and none after the cell changes | run Z12 |
| Flat timing, both modes, at the sign-off corners' extraction | 0 ns | func setup +0.047 ns, fast hold +0.075 ns; shift passes | run VZ12, `make flat-timing` |
| Clock gate enables, flat | 0 ns | 1,296 enables timed, setup +0.116 ns, fast hold +0.240 ns | run VZ12, `make flat-timing` |
| Lane boundary on the hand-off views | each side of every lane pin meets its share | passes all eight sessions; least top-side share +0.004 ns (hold), lane-side +0.089 ns (setup) | run BZ12, `make lane-boundary` |
| Bus slack (bus plan), at the sign-off corners' extraction | 0 ns | every bus positive, row stream +0.047 ns the least | run Z12, `make bus-figures`, `doc/bus_plan.rst` |
| Timing models against their layouts | integration margin | 24 of 24 | run Z12, `make model-check` |
| Scan flush with every gate's enable held at 0, lane reset in shift, four-state reset | pass | pass (222 gates held in the lane, 1,296 at the top) | `make lane-scan-flush`, `top-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 90%, lane 90% / 85% | runs Z12, Z10 |

## What is closed and what is open

Release 2.0 is signed off at both levels with the power goals in their
configurations. The lane passes its whole sign-off run (SIGNOFF PASS with
30 checks, run Z10 on the layout of run Z6) at 9.92 mW against its goal of
10.5 mW, and the top its own (SIGNOFF PASS with 32 checks, run Z12) at
73.96 mW against 75 mW, on the locked testbench of release 1.1, whose runs
pass on the RTL and on both levels' synthesized and final netlists. The
project's own checks pass on the same build: floorplan and spare checks at
both levels, routed-level exit rules, equivalence of both levels' final
netlists with the RTL using synthesis's hints for the inferred gates, flat
timing in both modes at the sign-off corners' extraction with every gate's
enable timed, the lane boundary on the hand-off views in all eight
sessions, the bus figures, the timing models, scan flush through every
chain with every gate's functional enable held at 0 and the lanes' reset
watched in shift, four-state reset and the lane's ECO trial. A session of
flat timing or the lane boundary, or a bus, with negative slack fails its
target unless `signoff/pending` lists each miss with a slack no worse, and
none is listed now.
The release bars (`signoff run --release`) pass on the lane (31 checks)
and on the top (33 checks). One `make signoff` on a clean checkout of
commit f760e5a, outside the project folder at the default eight threads,
rebuilt both levels with the same layouts, passed every project step and
gave SIGNOFF PASS on the lane (30 checks) and the top (32 checks) with the
same figures, in 69 minutes beside other runs
(`runs/release_2_0.rst`, section 8).

Open, each listed in `signoff/pending` with its figures:

- The trial global route's overflow, 10,641 on release 2.0 against 10,301
  on release 1.0, which the detailed route clears.
- The surviving mutants, of which one at the top has no killing test, and
  the others are argued equivalent at the ports, not proved
  (`runs/function_checks.rst`).

Not listed as open but weaker than planned: 1,090 registers at the top
that hold through feedback keep a free-running clock (5.11 mW), mostly
those whose enable comes from a lane output pin, which synthesis leaves
ungated, and one bank SRAM's clock arrives 0.079 ns after its output
registers' at the slow corner's extraction against a planned lead of 0.25
ns, which sign-off's timing covers. The least top-side hold share at a
lane pin is +0.004 ns and 527 lie under 0.1 ns, since the top's repair
sees the lanes through their timing models, which do not split the hold
budget. Density fill and crosstalk were not run, and the IR drop is static
with ideal supplies. The records of the runs that led here are listed in
`runs/index.rst`.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through detailed routing, its
cell change stage and GDS with its floorplan check, early sign-off,
routed-level exit checks, equivalence and scan flush on its final netlist,
then the hand-off views, the model check, the lane boundary, flat timing
and the bus figures, and the lane's
metal-only ECO trial with the sign-off command's frozen check. It prints
`N passed, N failed` and exits non-zero on any failed step.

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
command runs them in Verilator. `make signoff` rebuilds both levels from
their RTL to GDS, runs the project's own checks with the lane boundary,
flat timing and the bus figures on the hand-off views, and then the sign-off command whole on
the lane and on the top; it fails if any step fails, and runs outside CI.
The top's cell change stage, which `make top-final` runs after the route,
applies `eco/lk_tracker_timing.changes` to the routed top.
`make lane-eco-trial` tries the lane's metal-only ECO stage on a copy of
the lane base, and `scripts/eco_changes.py` and
`scripts/eco_timing_changes.py` write change lists for a routed level.
Single stages are `make lane-final`, `make top-cts`, `make top-groute` and
so on; every stage reruns only when the content of its inputs or the thread
count changes. The default is eight threads (`THREADS`), the release
build's count, since placement and routing repeat exactly only at one
thread count. `python3 scripts/power_record.py` splits a level's sign-off
power table by part, unit, enable group and clock tree depth. Build results
go to `build/`, which is never committed.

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
| `eco/` | the top's cell change list after routing, and the lane's ECO trial change list |
| `tests/faults/` | planted faults of the status and ID logic for the sign-off command |
| `doc/` | specification, interface, design review, bus plan, integration notes, release note |
| `runs/` | run table and records |
