# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7, with four SRAM macros.

![routed layout of release 2.2](runs/img/final_025.png)

Release 2.2 is the hand-off. It is release 2.1, the base layers that carry
110 groups of spare cells and a metal-programmable REVISION field in ID,
changed by ECO 2 in metal alone: a write to ID now completes with
`pslverr` low, and REVISION reads 0x22. Both are closed at 1.1 GHz (`clk`
at 909 ps at the slow corner) on level `rmd-1100` in release 1.1's
outline, pins and pin order. Their recorded sign-off (runs/025: `make
signoff SIGNOFF_ARGS=--record` from a clean clone of commit dbccd08) ended
**SIGNOFF PASS** for release 2.1 and for ECO 2 on its routed database, with
every own check passing on both layouts, and their release run (runs/026:
`make signoff SIGNOFF_ARGS=--release` from a clean clone of commit a5f30d0)
passed under the release bars with the record compared, on the same
layouts. The hand-off views of release 2.2 were built from the release
run's database and read back (46.4 ps at sign-off's worst endpoint, as at
sign-off). The figures below come from run 025 unless a row says
otherwise. What releases 2.1 and 2.2 change for the chip (REVISION, the ID
write, the spares and how to ask for a metal fix, the masks that ECO 2
remakes) is in the integration notes, and the tools that run each step are
named in tools/README.rst. Releases 2.1 and 2.2 build from commit 8c766ac
("Earlier releases" below).

Main now holds the sources of release 3.0, the next set of base layers:
release 2.2's function with ECO 2 in the RTL and testbench, REVISION 0x30,
and the same flow, spares and revision ties. Release 3.0 is meant to draw
less power at the sustained workload (specification, "Release 3.0 and the
power recovery"). Its first step is the sources and a power baseline of
release 2.1's signed-off layout (runs/027), and the recovery itself
follows. Its sources already pass sign-off on level `rmd-1100` with
release 2.1's flow (runs/028), but release 3.0 as a release, with the
recovery on its own level, is not signed off, and nothing of it is a
hand-off.

## Targets and results (release 2.2 on release 2.1)

| Target | Limit | Release 2.2 (ECO 2) | Release 2.1 | Source |
|---|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation at 909 ps | +46.4 ps worst, as release 2.1 | +46.4 ps worst (func, SS, lane 2's interpolation into the residual) | runs/025 |
| Hold, both modes, SS, FF and TT | no violation | +4.9 ps worst, as release 2.1 | +4.9 ps worst (FF, `src_data[101]` into tile buffer 0) | runs/025 |
| Ranker insert loop | one cycle at 909 ps, no exception | +61.8 ps | +61.8 ps (func, SS, sign-off parasitics); no exception or case reaches the ranker; a spare inverter in the loop costs about 44.8 ps | own checks in runs/025, runs/024 |
| Cycles per block, sustained | at most 88 | 88 | 88 | sign-off bench in runs/025 |
| Bus latency | exactly 2 cycles | 2 | 2 | sign-off bench in runs/025 |
| Clear of SOF_ERROR seen in STATUS | from 11 pclk cycles | 11 | 11 | sign-off bench in runs/025 |
| ID | REVISION 0x22 (2.2), 0x21 (2.1); write to ID | 0x22, `pslverr` low | 0x21, `pslverr` high | sign-off bench in runs/025, `make eco2-cross` at 8c766ac |
| Outline, pins, pin order | those of release 1.1 | unchanged, and base layers, M8 and M9 as release 2.1 (frozen check) | unchanged (frozen check against a pins view of release 1.1's layout); die 260.01 x 131.76 um | runs/025 |
| Size of ECO 2 | no cell added, removed, moved or resized; nets rerouted at most the 8 touched | 0 cells added, removed, moved or resized; 8 nets rerouted, all touched; masks M1 to M4 and V1 to V3 | | runs/025 |
| Spare groups | every cell within 15 um | 2 spares in use (group g058) | 110 groups, 1,540 cells, 150.5 um2; worst 11.78 um | own check in runs/025 |
| Static IR drop per rail | 3%, macros at 5.5 and 4.4 mW | as release 2.1 | VDD 2.48%, VSS 1.80% (estimate) | runs/025 |
| SLVT share of cells | at most 32% | 11.52% | 11.52% | own check in runs/025 |
| Utilization | at most 60% final | 51.0% | 51.0% (0.45 points of it spares); core 257.31 x 129.06 um | own check in runs/025 |
| Placed cells | about 50,000 planned | 68,481 | 68,481 (planned size corrected to about 62,000 before hold buffers and fill, specification) | runs/025 |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | as release 2.1 | clk 222 to 256 ps (SS), skew 34 ps; 141 to 164 ps (FF), skew 23 ps; pclk skew 20.7 and 13.8 ps | own check in runs/025 |
| Scan chains | 16, within one flop | 933 to 934 flops; shift simulation passed | 933 to 934 flops; spare flops on no chain; shift simulation passed | own check in runs/025 |
| Slew, capacitance, routing, DRC, LVS | clean | passed; DRC clean on every window that the ECO drew in (8, seeds 13 and 1); LVS by tracing | passed; 0 router violations; DRC clean on 367 of the die's 378 windows over 29 draws (11 unchecked, named in runs/026); LVS by tracing | runs/025, runs/026 |
| Mutants caught | 85% and 70% | 96.7% and 85% (patched sources) | 96.7% and 85% | runs/025 |
| Coverage | 90% lines and branches | 100% and 99.8% (patched sources) | 100% and 99.8% | runs/025 |
| Power, sustained workload | | 64.5 mW (estimate) | 64.5 mW at 1.1 GHz (estimate: SRAM views are typical only) | runs/025 |
| Hold buffers | | as release 2.1 | 2,587 (release 2.0: 2,548) | `make hold-buffers`, runs/024 |

Release 2.0's figures beside these are in runs/025.

## How release 2.1 and ECO 2 were made

Release 2.1 (runs/024) adds the revision ties, kept from the floorplan on
and fixed side by side beside the read mux, and 110 spare groups placed by
coverage after the scan stitch, SLVT beside the ranker and in the lanes.
The line buffer now stands 74 nm from tile buffer 1, which clears the
72 nm that the two macros' M4 obstructions need, and the router's marker
between them is gone. Placement kept every cone at +21 ps or more, and the
clock-tree and global-route repairs, inspected for threshold swaps, move
cells both ways without costing the final slack. ECO 2 (eco/ at 8c766ac) is a patch
of the RTL and testbench applied to a copy, and a script on release 2.1's
routed database that joins an OR2 and an AND2 of the spare group nearest
the `pslverr` flop into its next state and moves revision bits 0 and 1 to
their other tie cell. It touches eight nets, and only those are routed
again, on M1 to M4.

## Earlier releases

Each earlier release builds from its own commit with `make signoff`, which
runs its sign-off level with the project's own checks. The lock now holds
release 3.0's testbench and the limits of level `rmd-1100-lp`, so the
sign-off's lock check fails at every earlier commit; the rest of each
build is that commit's own. `signoff lock`, run at each commit on this
lock, reports these files:

| Release | Commit | Level | `make signoff` builds | Lock check on today's lock |
|---|---|---|---|---|
| 2.1 and 2.2 | 8c766ac | `rmd-1100` | release 2.1, then ECO 2 on its routed database (release 2.2); `make eco2-views` writes release 2.2's hand-off views | fails: signoff/rmd-1100-lp.limits.toml missing, tb/rmd_tb.sv changed |
| 2.0 | f51e5cf | `rmd-1100` | release 2.0 (no spares, REVISION 0) | fails: signoff/rmd-1100-lp.limits.toml missing, tb/rmd_tb.sv and tb/tie_cells.sv changed |
| 1.0 and 1.1 | 9e1e139 | `rmd` (1.0 GHz) | release 1.0, then ECO 1 on its routed database (release 1.1) | fails: signoff/rmd-1100-lp.limits.toml and signoff/rmd-1100.limits.toml missing, tb/rmd_tb.sv and tb/tie_cells.sv changed |

```
git worktree add ../rmd-release-2.2 8c766ac
cd ../rmd-release-2.2
make signoff          # release 2.1, then release 2.2 (ECO 2)
make eco2-views       # hand-off views of release 2.2
```

A lock failure there comes from today's lock, not from the release, and
the other checks judge that commit's own files. None of these builds was
run again for release 3.0. Main no longer
holds a configuration of level `rmd-1100`: releases 2.0 to 2.2 keep theirs
at their commits, and release 3.0's sources on that level are run 028 at
commit 2df5639.

## What is closed and open

Closed: every check of the sign-off command and every own check on the
layouts of release 2.1 and ECO 2, and the review findings S1 to S5 and
M1. For release 3.0: its sources and testbench (the sign-off's bench,
mutants and coverage pass on them, 96.7% and 85% of mutants, 100% of
lines and 99.8% of branches, and the new bench fails on release 2.1's
RTL at ID), and the power baseline of release 2.1 (runs/027: 64.47 mW,
of which the SRAMs' clock pins draw 11.8 mW and free-running registers
6.0 mW; the measures of the plan are estimated at 13.1 mW, and a goal of
at most 54.0 mW is proposed). Main's flow closes release 3.0's sources
on level rmd-1100: `make signoff` from a clean clone ended **SIGNOFF
PASS** with every own check passing (runs/028: setup +17.7 ps, hold +5.4
ps, ranker loop +63.1 ps, 65.01 mW), and its figures are now the record
in runs/signoff.csv.

Open for release 3.0: the power recovery itself (SRAM clock gates with
early enables, gates on free-running register groups, hold buffers and
the clock tree rebuilt; review rows P1 to P3) and release 3.0's own
sign-off level `rmd-1100-lp` with its locked limits and power goal. Until
then release 3.0 is not signed off as a release.

Open for releases 2.1 and 2.2:
as limits of the sign-off rather than misses, the DRC deck runs on
sampled windows of 10 um chosen by a seed, and 11 of the die's 378 windows,
over the tile, line and record buffers, have not been checked on release
2.1's layout, because none of the 40 seeds probed draws them (runs/026).
ASAP7 has no
LVS deck, so wires are traced to pins. Power and IR drop are estimates,
since the SRAM views are typical only. No chip-level timing has used the
hand-off views yet. The STATUS latency of the clear equals its bound, 11
pclk cycles, with no cycle to spare. The project's ranker-loop check loads
one corner without clock reconvergence credit and reads lower than
sign-off's settings would. The margin for a metal fix inside the ranker's
loop is small: one spare inverter costs about 44.8 ps of the loop's
61.8 ps (runs/024).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench of release 3.0, cell models for the simulator, the power probe, and the list of open items (tb/pending, empty) |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, SLVT, scan, spare-group, revision-tie, clock-tree, hold ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | the sign-off configuration of level rmd-1100, the locked limits, the feed points of the grid, and the pins view of release 1.1's layout |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, spare groups, utilization, clock trees, hold buffers, ranker exceptions and loop, scan enable paths, view read-back, feed points, congestion map), the grade's endpoint list, the spare-stage estimate, threshold swaps by stage, the spare map, the DRC seed plan, the power tables and SRAM gate slack, the pins view and the CI script |

## Use

The tools the project needs are the synthesizer, the place-and-route tool,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and
the machine's sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, sign-off of lock, design, testbench, mutants and coverage, then synthesis, floorplan and placement with their checks (spare groups among them), the early sign-off of the placed layout, the feed points against the floorplan, equivalence of the placed netlist with the RTL, the four-state run, the scan shift simulation and the SLVT share |
| `make synth` | synthesis into build/rmd/synth |
| `make place` | floorplan and placement into build/rmd/flow |
| `make report-place` | worst paths by unit, region fill, congestion and a picture |
| `make final` | clock tree, routing with the hold and slew ECO, fill and GDS into build/rmd/flow |
| `make signoff` | main's sources (release 3.0) from synthesis to GDS, the feed-point check, the sign-off command on level rmd-1100, and the project's own checks on the final layout (scan shift simulation, SLVT share, four-state run, utilization, clock trees, exceptions on the ranker, the ranker loop, the scan enable paths and the spare groups); `SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars |
| `make power-baseline` | power tables of a signed-off layout by class, unit, clock tree level, clock source and threshold, and hold buffers by path class, from its sign-off power run (`POWER_BUILD=` another build folder) |
| `make power-probe` | SRAM accesses, early SRAM enables and register group enables on the workload run of the RTL (`POWER_PROBE_SOURCES=` another checkout) |
| `make sram-gate-slack` | the early enables' setup slack at a clock gate beside each SRAM on a final layout |
| `make spares` | spare groups and revision ties of a layout (`CHECK_STAGE=6_final`; `SPARES_DROP=g050` leaves a group out and must fail) |
| `make ranker-spare-stage` | the cost of one spare inverter in the ranker's insert loop on the final layout |
| `python3 scripts/drc_windows.py [--list] [--planned] RUN...` | distinct windows that DRC runs checked clean; with `--planned`, the windows a draw cut out, to choose seeds (never a result) |
| `make views` | hand-off views of the final layout for chip integration, after `make signoff` (integration notes); release 2.2's come from 8c766ac |
| `make views-check` | reads every view back and times the netlist, parasitics and constraints against the sign-off run |
| `python3 scripts/drc_seeds.py CONFIG GDS --seeds ... --work DIR` | the sign-off DRC seeds whose windows cover the die, or given windows, from probe runs that are stopped once their windows are cut (a plan, never a result) |
| `make hold-buffers` | hold buffers of the final layout by class and unit, and the scan links by clock relation |
| `make ranker-rate`, `make sustained` | the ranker's input rate in the workload run, and one 3840x128 picture at full rate |
| `make sources` | the grid's feed points under the chip's bumps, into signoff/sources.toml |
| `make picture` | a picture of the final layout |
| `make pins-view RELEASE_11_DEF=...` | the pins view of release 1.1's layout, from its 6_final.def |
| `scripts/grade_paths.tcl` | endpoints under a threshold on a routed layout, by cone (runs/019 gives the command) |
| `python3 model/test_model.py` | model unit tests |
| `python3 tests/cases/gen_cases.py` | regenerate the test cases |

`build/` is a link to a folder outside the checkout on the development
machines. A clean checkout makes it a plain folder.
