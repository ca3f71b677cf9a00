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
with the feature queue and reorder buffer. Releases 1.1 and 1.2 keep this
floorplan. `doc/eco_top.png` and `doc/eco2_top.png` show the wires of the
two metal-only ECOs alone over the routed top, `doc/routed_lane.png` is
the routed lane, and `doc/top_congestion.png` maps run F1's trial
global-route overflow.

## Release 1.2

Release 1.2 is the hand-off from here on. It changes timing only: its
function, ports, registers and ID (0x4C4B5402) are release 1.1's. Release
1.1's own hand-off views failed the block's boundary check (`make
lane-boundary`): three endpoints missed setup on the hand-off SPEF behind
two long nets that repair cells drove weakly, and the lane's shift
constraints gave the reset pin a budget from the functional period. The
lane's shift constraints now take that budget from the shift period, with
the lane's layout unchanged, and a second metal-only ECO on release 1.1's
ECO'd top (run Y2) repeats the two nets and one more with spare buffers
and a buffer clone. It adds, removes, resizes and moves no cell, keeps the
logic, changes wires from Metal1 to TopMetal1 only, and is proved equal to
release 1.1's patched RTL. `make signoff` now runs the boundary check and
flat timing on the hand-off views and fails when they fail.
`runs/release_1_2_eco.rst` records the diagnosis, the change and its
sign-off, and `doc/release.rst` is the release note. The figures below
come from commit 76189b5.

Release 1.1 (runs S4 and X5) is rebuilt by `git checkout 8cef798 && make
signoff`, and release 1.0 (run F1) by `git checkout 18722e8 && make
signoff`, each with its own figures.

## Targets and results

The table gives each target with its value in release 1.2. Figures marked
"est." rest on wires estimated from the placement or on the global route.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixels per cycle (sizing parameter) | 1 to 4 | 1 | `runs/lane_trial_synthesis.rst` |
| Throughput, 128 features, 3 levels, 8 iterations | 16,000 cycles at 4 pixels | 49,260 at 1 pixel = 12,315 | bench run `workload` |
| Lane iteration interval | 16 cycles at 4 pixels | 64 at 1 pixel = 16 | bench run `workload` |
| Window request to first row | 8 cycles | 7 | bench runs `latency`, `lanes` |
| Row beat to bank write | 4 cycles | 4 | bench run `latency` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run S4, release 1.2 constraints |
| Lane routed setup / hold (sign-off) | 0 ns | +0.283 / +0.106 ns, 0 DRC, LVS clean, 1,308.00 x 506.52 um at 78% | run S4 |
| Lane cells (planned about 24,000) | 48,000 | 21,693 | run S4 |
| Top base sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | run S4 |
| Release 1.2 ECO'd top sign-off | SIGNOFF PASS | SIGNOFF PASS, 33 checks | run Y2 |
| Top routed setup / hold (sign-off) | 0 ns | +0.361 / +0.109 ns, 0 DRC, LVS clean | run Y2 |
| IR drop, top | 2% | VDD 0.44%, VSS 0.20% | run Y2 |
| Power, workload at the typical corner | | 110.8 mW (lane alone 15.86 mW) | runs Y2, S4 |
| ECO goals: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | run Y2 |
| ECO goal: nets rerouted | 36, set before the route (12 touched, two detours each) | 29 | run Y2 |
| Top cells (planned about 34,000) | 38,000 | 33,858 by the sign-off command's count | run S4 |
| Spares, register to nearest cluster | lane 180 um, top 300 um | 168.6 um, 271.3 um | run S4, `make lane-check`, `make top-check` |
| Die | 3:2, at most 7 mm2 | 3,233.76 x 2,156.00 um, 6.97 mm2 | run S4 |
| Starting utilization | 62% | 62.3% | run S4, `make top-utilization` |
| IR drop, lane | 1% | VDD 0.032%, VSS 0.029% | run S4 |
| Top global route | no overflow | 10,301 over capacity at the trial route of run F1 (est.), not taken again; the detailed route clears it | run F1, `make top-congestion` |
| Top detailed route | 0 violations | 0 violations, and 0 in both ECOs' routes | runs S4, X5, Y2 |
| Flat timing, both modes | 0 ns | func setup +0.195, fast hold +0.088; shift passes | run Y2, `make top-eco2-flat-timing` |
| Lane boundary on the hand-off views | each side of every lane pin meets its share | passes in all four placements, both modes and corners; hand-off setup +0.052 ns (inside the lanes), hold +0.087 ns, least share +0.016 ns | run Y2, `make lane-boundary` |
| Bus slack (bus plan) | 0 ns | every bus positive, row stream +0.328 ns the least | run S4, `doc/bus_plan.rst` |
| Timing models against their layouts | integration margin | 24 of 24 | run Y2, `make model-check` |
| Scan flush, lane reset in shift, four-state reset | pass | pass (both bases and both ECO'd tops) | `make lane-scan-flush`, `top-scan-flush`, `top-eco2-scan-flush`, `four-state` |
| Mutants | 85% / 70% | top 90% / 85%, lane 90% / 85% | `runs/function_checks.rst` |

## What is closed and what is open

Release 1.2 is signed off. The lane passes its whole sign-off run with
release 1.2's constraints (SIGNOFF PASS with 31 checks), the base top its
own (31 checks), and release 1.2's ECO'd top its configuration, which holds
the same limits, a [frozen] table that keeps pins, outline, placement, base
layers and logic from release 1.1's ECO'd database with fill, goals of zero
cells added, removed, resized and moved and of at most 36 rerouted nets
written before the route, release 1.1's planted faults, and equivalence with
the synthesis of release 1.1's patched RTL (SIGNOFF PASS with 33 checks, run
Y2). `make lane-boundary` passes on release 1.2's hand-off views in every
placement, mode and corner, and `make signoff` fails when it fails. The
project's own checks pass on the same build: floorplan and spare checks at
both levels, routed-level exit rules on the bases and both ECO'd tops, flat
timing in both modes, the timing models, bus figures, scan flush with the
lanes' reset held in shift, and four-state reset.

The release bars (`signoff run --release`) pass on the lane (31 checks)
and on release 1.2's ECO'd top (34 checks). One `make signoff` on a clean
checkout, at the default eight threads, rebuilt both bases and both ECOs
with the same layouts, passed every project step and gave SIGNOFF PASS on
the lane, the top and release 1.2's ECO'd top in 64 minutes
(`runs/release_1_2_eco.rst`, section 8).

Open, each listed in `signoff/pending` with its figures: the trial global
route's overflow of release 1.0 (`runs/top_groute.rst`), and the surviving
mutants, of which one at the top has no killing test, since the
specification bounds a contended window latency at 85 cycles only while no
row streams, and the others are argued equivalent at the ports, not proved
(`runs/function_checks.rst`). The ECO's floors held for every setup
endpoint near zero and for the worst setup of each reading, but 11 result
outputs' hold and 14 top-side hold shares of lane pins read 0.001 ns lower
than in release 1.1, the sign-off command's worst hold 0.006 ps lower, and the top-side hold shares at the lane inputs stay as the
base left them (389 under 0.1 ns, least +0.016 ns). Density fill and
crosstalk were not run, and the IR drop is static with ideal supplies. The
records of the runs that led here are listed in `runs/index.rst`.

## Building and testing

The test command is `bash .ci/run`. It runs, side by side, the functional
sign-off checks (lock, design, bench, coverage, mutants) at both levels
with the four-state reset check, and the layout: the lane through GDS with
its floorplan check, early sign-off, routed-level exit checks, abstract,
equivalence and scan flush, then the top through detailed routing and GDS
with its floorplan check, early sign-off, routed-level exit checks,
equivalence and scan flush on its final netlist, and then the metal-only
ECO of release 1.1 on that routed top with its exit checks, the sign-off
command's frozen check, equivalence with the patched RTL and scan flush,
then release 1.2's ECO on release 1.1's with the same checks, the hand-off
views, the model check, the lane boundary and flat timing. The functional
checks also run on the patched copy of release 1.1. It prints `N passed, N
failed` and exits non-zero on any failed step.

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
their RTL to GDS, applies the patch and both ECOs, runs the project's own
checks with the lane boundary and flat timing on the hand-off views, and
then the sign-off command whole on the lane, the top and release 1.2's
ECO'd top; it fails if any step fails, and runs outside CI. `make eco` runs
both ECO stages in turn on an existing base, `make eco-changes` and `make
eco2-changes` write the change lists again, and `make lane-eco-trial`
tries the lane's ECO file on a copy of the lane base. Single stages are `make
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
| `eco/` | patch of release 1.1, the plan of release 1.2 and the ECO change lists |
| `tests/faults/` | planted faults of release 1.1's logic for the sign-off command |
| `doc/` | specification, interface, design review, bus plan, integration notes, release note |
| `runs/` | run table and records |
