# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7, with four SRAM macros.

![routed layout of release 2.0](runs/img/final_022.png)

Release 2.0 is the hand-off: the same block closed at 1.1 GHz (`clk` at
909 ps at the slow corner), built from the RTL and testbench of release
1.1, in release 1.1's outline, pins and pin order. Its recorded sign-off
(runs/022: `make signoff SIGNOFF_ARGS=--record` from a clean clone of
commit 2d74db3) ended **SIGNOFF PASS** on level `rmd-1100`, with every own
check passing, and its release run (runs/023: `make signoff
SIGNOFF_ARGS=--release` from a clean clone of commit 4ca8732) passed under
the release bars with the record compared, on the same layout. The
hand-off views were built from the release run's database and read back
(33.1 ps at sign-off's worst endpoint, as at sign-off). The figures below
come from run 022 unless a row says otherwise. What release 2.0 changes for the chip is in the integration
notes, and the tools that run each step are named in tools/README.rst.

## Targets and results (release 2.0)

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation at 909 ps | +33.1 ps worst (func, SS, lane 1's plane base into the residual) | runs/022 |
| Hold, both modes, SS, FF and TT | no violation | +7.3 ps worst (FF, a scan input) | runs/022 |
| Ranker insert loop | one cycle at 909 ps, no exception | +53.4 ps on the routed layout (func, SS, sign-off parasitics); no exception or case reaches the ranker | own checks in runs/022 |
| Cycles per block, sustained | at most 88 | 88 (workload, and one 3840x128 picture at full rate) | sign-off bench in runs/022, `make sustained` |
| Bus latency | exactly 2 cycles | 2 | sign-off bench in runs/022 |
| Clear of SOF_ERROR seen in STATUS | from 11 pclk cycles | 11 | sign-off bench in runs/022 |
| Outline, pins, pin order | those of release 1.1 | unchanged (frozen check against a pins view of release 1.1's layout); die 260.01 x 131.76 um | runs/022 |
| Static IR drop per rail | 3%, macros at 5.5 and 4.4 mW | VDD 2.49%, VSS 1.81% (estimate) | runs/022 |
| SLVT share of cells | at most 32% | 12.33% | own check in runs/022 |
| Utilization | at most 60% final | 50.6%; core 257.31 x 129.06 um | own check in runs/022 |
| Placed cells | about 50,000 planned | 67,983 (planned size corrected to about 62,000 before hold buffers and fill, specification) | runs/022 |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 234 to 259 ps (SS), skew 24 ps; 147 to 166 ps (FF), skew 19 ps; pclk skew 20.8 and 13.0 ps | own check in runs/022 |
| Scan chains | 16, within one flop | 933 to 934 flops; shift simulation through all 16 chains passed | own check in runs/022 |
| Scan enable in shift | timed, no violation | hold +96.9 ps to the scan flops, +220.4 ps to the clock gates | own check in runs/022 |
| Slew, capacitance, routing, DRC, LVS | clean | passed; 0 router violations; DRC clean on 347 of the die's 378 windows over 20 draws (31 unchecked, named in runs/023); LVS by tracing | runs/022, runs/023 |
| Mutants caught | 85% and 70% | 96.7% and 85% | runs/022 |
| Coverage | 90% lines and branches | 100% and 99.8% | runs/022 |
| Power, sustained workload | | 64.7 mW at 1.1 GHz (estimate: SRAM views are typical only) | runs/022 |
| Hold buffers | | 2,548 (release 1.0: 2,511) | `make hold-buffers` |

Release 1.0's figures beside these, and the worst paths by mode and
corner, are in runs/022.

## How release 2.0 was closed

Run 019 timed release 1.0's layout at 909 ps: 40 endpoints failed, all in
chains of full adders in the lanes, the gradient unit, the ranker's cost
stage and the reference builder. Run 020 closed them at placement by
swapping the cells of every failing cone to SLVT, before and again after
the placement's setup repair, which had moved many of them back to LVT.
Every cone then placed at +20 ps or more, so neither RTL fallback of the
design review (G1, G3) was called for, and the RTL is release 1.1's. The
outline is now given in the flow's settings and the pins are placed from
a committed view of release 1.1's layout.

## Earlier releases

Release 1.1 (release 1.0 with ECO 1, STATUS.SOF_ERROR write-1-to-clear)
and release 1.0 were signed off at 1.0 GHz (runs/010, 011, 017 and 018).
Main no longer builds them: ECO 1 is folded into `rtl/` and `tb/`, and its
patch, layout scripts and configurations stay in the history. Both build
from commit 9e1e139, the last commit before the grade:

```
git worktree add ../rmd-release-1.1 9e1e139
cd ../rmd-release-1.1
make signoff          # release 1.0, then ECO 1 on its routed database
```

The sign-off's lock check compares a checkout with the current lock, which
now holds the testbench with ECO 1 folded in, so at 9e1e139 that one check
fails (release 1.0's `tb/` is unpatched there). That build was not run
again for release 2.0.

## What is closed and open

Closed: every check of the sign-off command and every own check on the
release 2.0 layout, the grade's review findings G1 to G5, and the list of
release 1.0's endpoints that the period moved.

Open, as limits of the sign-off rather than misses: the DRC deck runs on
sampled windows of 10 um, and 31 of the die's 378 windows, most over the
tile and record buffers, have not been checked on this layout (runs/023). The rtl check rests part of its compare points
on random cycles, while equivalence of the placed netlist is proved in CI.
ASAP7 has no LVS deck, so wires are traced to pins. Power and IR drop are
estimates, since the SRAM views are typical only. No chip-level timing has
used the hand-off views yet. The router leaves one marker inside the
abstracts of two abutting macros, which the sign-off routing check does
not count (runs/008). The STATUS latency of the clear equals its bound, 11
pclk cycles, with no cycle to spare. The project's ranker-loop check loads
one corner without clock reconvergence credit and reads lower than
sign-off's settings would (runs/022).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench and the list of open items (tb/pending, empty) |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, SLVT, scan, clock-tree, hold ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | the grade's sign-off configuration, the locked limits, the feed points of the grid, and the pins view of release 1.1's layout |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, utilization, clock trees, hold buffers, ranker exceptions and loop, scan enable paths, view read-back, feed points, congestion map), the grade's endpoint list, the pins view and the CI script |

## Use

The tools the project needs are the synthesizer, the place-and-route tool,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and
the machine's sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, sign-off of lock, design, testbench, mutants and coverage, then synthesis, floorplan and placement with their checks, the early sign-off of the placed layout, the feed points against the floorplan, equivalence of the placed netlist with the RTL, the four-state run, the scan shift simulation and the SLVT share |
| `make synth` | synthesis into build/rmd/synth |
| `make place` | floorplan and placement into build/rmd/flow |
| `make report-place` | worst paths by unit, region fill, congestion and a picture |
| `make final` | clock tree, routing with the hold and slew ECO, fill and GDS into build/rmd/flow |
| `make signoff` | every stage from synthesis to GDS, the feed-point check, the sign-off command, then the project's own checks on the final layout: scan shift simulation, SLVT share, four-state run, utilization, clock trees, exceptions on the ranker, the ranker loop and the scan enable paths (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars) |
| `python3 scripts/drc_windows.py [--list] [--planned] RUN...` | distinct windows that DRC runs checked clean; with `--planned`, the windows a draw cut out, to choose seeds (never a result) |
| `make views` | hand-off views for chip integration into build/rmd/views, after `make signoff` (integration notes) |
| `make views-check` | reads every view back and times the netlist, parasitics and constraints against the sign-off run |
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
