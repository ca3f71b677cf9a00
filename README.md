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

The picture is the routed top of run F1 (release 1.0), with its cells,
wiring and macros: four lanes in the west column with the row-stream
channel between `u_lane1` and `u_lane2`, the spine, the current-frame and
previous-frame bank columns with their pin channels, and the south strip
with the feature queue and reorder buffer. Release 1.1 keeps this
floorplan. `doc/eco_top.png` shows the wires of release 1.1's metal-only
ECO alone over the routed top, `doc/routed_lane.png` is the routed lane,
and `doc/top_congestion.png` maps run F1's trial global-route overflow.

## Release 1.1

Release 1.1 is the hand-off from here on. It keeps the RTL of release 1.0
(commit adeae4d) in the frozen bases of both levels, which now carry spare
cells: clusters of gates, reset scan flops, diodes and ties in every
register tile, 1.6% of the lane's cell area and 1.5% of the top's (run S4,
flow of commit 0a68580, eight threads). Its one functional change is a
metal-only ECO on the routed top (run X5): ID reads 0x4C4B5402, and
STATUS[3] flags a rejected result in step with LOST_COUNT
(`doc/interface.rst`, section 6.1). The change stands as a patch in `eco/`,
which make applies to a copy of the RTL and bench, and as a change list
that `scripts/eco_changes.py` writes from the frozen top's logic. The ECO
adds, removes, resizes and moves no cell, changes wires from Metal1 to
TopMetal1 only, and is proved equal to the patched RTL. The lane carries
no change. `runs/release_1_1_eco.rst` records the bases and the ECO, and
`doc/release.rst` is the release note. The figures below come from commit
c20b87d.

Release 1.0 is run F1. It is rebuilt, with its own figures, by `git
checkout 18722e8 && make signoff`.

## Targets and results

The table gives each target with its value in release 1.1. Figures marked
"est." rest on wires estimated from the placement or on the global route.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7 | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run S4 |
| Lane routed setup / hold (sign-off) | 0 ns | +0.283 / +0.106 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um at 78% | run S4 |
| Lane cells (planned about 24,000) | 48,000 | 21,693 | run S4 |
| Top base sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run S4 |
| ECO'd top sign-off | SIGNOFF PASS | SIGNOFF PASS, 33 checks | run X5 |
| Top routed setup / hold (sign-off) | 0 ns | +0.106 / +0.109 ns, 0 DRC, LVS clean | run X5 |
| ECO goals: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | run X5 |
| ECO goal: nets rerouted | 88 (45 touched, 43 detoured) | 88 | run X5 |
| Top cells (planned about 34,000) | 38,000 | 33,858 by the sign-off command's count | run S4 |
| Spares, register to nearest cluster | lane 180 um, top 300 um | 168.6 um, 271.3 um | run S4, `make lane-check`, `make top-check` |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | run S4 |
| Starting utilization | 62% | 62.3% | run S4, `make top-utilization` |
| IR drop, top | 2% | VDD 0.44%, VSS 0.20% | run X5 |
| IR drop, lane | 1% | VDD 0.032%, VSS 0.029% | run S4 |
| Power, workload at the typical corner | | 110.8 mW (lane alone 15.86 mW) | runs X5, S4 |
| Top global route | no overflow | 10,301 over capacity at the trial route of run F1 (est.), not taken again; the detailed route clears it | run F1, `make top-congestion` |
| Top detailed route | 0 violations | 0 violations, and 0 in the ECO's route | runs S4, X5 |
| Flat timing, both modes | 0 ns | func setup +0.195, fast hold +0.089; shift passes | run X5, `make top-eco-flat-timing` |
| Flat timing on the hand-off SPEF | 0 ns | func setup -0.156 ns at three `u_regs.cfg_*` registers (open) | run X5, `make lane-boundary` |
| Bus slack (bus plan) | 0 ns | every bus positive, row stream +0.328 ns the least | run S4, `doc/bus_plan.rst` |
| Timing models against their layouts | integration margin | 24 of 24 | run X5, `make model-check` |
| Scan flush, four-state reset | pass | pass (both bases and the ECO'd top) | `make lane-scan-flush`, `top-scan-flush`, `top-eco-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | `runs/function_checks.rst` |

## What is closed and what is open

The bases of both levels pass whole sign-off runs (lane SIGNOFF PASS with
31 checks, top SIGNOFF PASS with 30), and the ECO'd top passes its own
configuration, which holds the same limits, a [frozen] table that keeps
pins, outline, placement and base layers from the base's final database
with fill, goals of zero cells added, removed, resized and moved, and the
equivalence check against the synthesis of the patched RTL (SIGNOFF PASS with 33 checks, run X5).
The ECO's bench holds the new cases inside the existing runs, and two
planted faults of the new logic fail it. The project's own checks pass on
the same build: floorplan and spare checks at both levels, routed-level
exit rules on both bases and on the ECO'd top, flat timing on the flow's
extraction in both modes, the timing models, bus figures, scan flush and
four-state reset. The release bars (`signoff run --release`) pass on the
lane (31 checks) and on the ECO'd top (34 checks). One `make signoff` on a
clean checkout, at the default eight threads, rebuilt both bases and the
ECO with the same layouts and gave SIGNOFF PASS on the lane, the top and
the ECO'd top in 89 minutes (`runs/release_1_1_eco.rst`, section 7).

Open, each listed in `signoff/pending` with its figures: `make
lane-boundary` fails on the hand-off SPEF of release 1.1, by 0.156 ns of
setup at three registers of the working set behind a repair inverter on
the busy net's load enable, and at the lanes' reset pins in shift, while
the flow's flat timing and the sign-off command's timing pass (release
1.0 passed this check); the trial global route's overflow of release
1.0 (`runs/top_groute.rst`); and the surviving mutants, of which one at the
top has no killing test, since the specification now bounds a contended
window latency at 85 cycles only while no row streams, and the others are
argued equivalent at the ports, not proved (`runs/function_checks.rst`).
No mutant of the sign-off command's draw falls in the new logic. Density
fill and crosstalk were not run, and the IR drop is static with ideal
supplies. The records of the runs that led here are listed in
`runs/index.rst`.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through detailed routing and GDS
with its floorplan check, early sign-off, routed-level exit checks,
equivalence and scan flush on its final netlist, and then the metal-only
ECO of release 1.1 on that routed top with its exit checks, the sign-off
command's frozen check, equivalence with the patched RTL and scan flush.
The functional checks also run on the patched copy of release 1.1. It
prints `N passed, N failed` and exits non-zero on any failed step.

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
command runs them in Verilator. `make signoff` rebuilds both bases from
their RTL to GDS, applies the patch and the ECO, runs the sign-off command
whole on the lane, the top and the ECO'd top, and runs the project's own
checks; it runs outside CI. `make eco` runs the ECO stage alone on an
existing base, `make eco-changes` writes the change list again from a new
base, and `make lane-eco-trial` tries the lane's ECO file on a copy of the
lane base. Single stages are `make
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
| `eco/` | patch of release 1.1 and the ECO change lists |
| `tests/faults/` | planted faults of release 1.1's logic for the sign-off command |
| `doc/` | specification, interface, design review, bus plan, integration notes, release note |
| `runs/` | run table and records |
