# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7, with four SRAM macros.

![routed layout of release 3.0](runs/img/final_033.png)

Release 3.0 is the hand-off. It is a new set of base layers for the same
socket: release 2.2's function (a write to ID completes with `pslverr`
low), REVISION 0x30, spare groups and revision ties as in release 2.1
(109 groups, placed by coverage), in release 1.1's outline, pins and pin
order, at 1.1 GHz (`clk` at
909 ps at the slow corner), and 49.39 mW on the sustained workload against
release 2.1's 64.47 mW. The power comes down through a clock gate on each
SRAM, gates on the register groups that ran free, a register for the
source beat, planned repeaters on the pass-through bus and delay cells for
hold (specification, "Release 3.0 and the power recovery"). Its recorded
sign-off on level `rmd-1100-lp` (runs/033: `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 1c75f7e) ended
**SIGNOFF PASS** with every own check passing, and its release run
(runs/034: `make signoff SIGNOFF_ARGS=--release` from a clean clone of
commit fd228eb, which holds the record) ended **SIGNOFF PASS** under the
release bars with the record compared and every own check passing, on a
final DEF byte for byte run 033's. The hand-off views were built from the
release run's database and read back (29.3 ps at sign-off's worst
endpoint, as at sign-off). The figures below
come from run 033 unless a row says otherwise. What release 3.0 changes
for the chip is in the integration notes ("Release 3.0"), and the tools
that run each step are named in tools/README.rst. Release 2.2, the
hand-off before it, builds from commit 8c766ac ("Earlier releases").

## Targets and results (release 3.0)

| Target | Limit | Release 3.0 | Release 2.2 (on 2.1) | Source |
|---|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation at 909 ps | +29.3 ps worst (func, SS, the ranker's rate stage) | +46.4 ps | runs/033, runs/025 |
| Hold, both modes, SS, FF and TT | no violation | +5.3 ps worst (FF, the ranker's list into the record buffer) | +4.9 ps | runs/033, runs/025 |
| Ranker insert loop | one cycle at 909 ps, no exception | +56.3 ps; no exception or case reaches the ranker | +61.8 ps | own checks in runs/033 |
| Cycles per block, sustained | at most 88 | 88 | 88 | sign-off bench |
| Bus latency | exactly 2 cycles | 2 | 2 | sign-off bench |
| Clear of SOF_ERROR seen in STATUS | from 11 pclk cycles | 11 | 11 | sign-off bench |
| ID | REVISION of the release; write to ID | 0x30, `pslverr` low | 0x22, `pslverr` low | sign-off bench |
| Power, sustained workload | at most 54.0 mW (goal of `rmd-1100-lp`) | 49.39 mW (estimate: SRAM views are typical only) | 64.5 mW | runs/033 |
| Outline, pins, pin order | those of release 1.1 | unchanged (frozen check against the pins view of release 1.1's layout); die 260.01 x 131.76 um | unchanged | runs/033 |
| Spare groups | every cell within 15 um | 109 groups, 1,526 cells; worst 11.53 um; REVISION ties read 0x30 | 110 groups; worst 11.78 um | own check in runs/033 |
| Static IR drop per rail | 3% | VDD 1.76%, VSS 1.20% (estimate) | VDD 2.48%, VSS 1.80% | runs/033 |
| SLVT share of cells | at most 32% | 13.99% | 11.52% | own check in runs/033 |
| Utilization | at most 60% final | 50.6% | 51.0% | own check in runs/033 |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 241.6 to 268.9 ps (SS), skew 27.3 ps; 149.6 to 170.8 ps (FF), skew 21.2 ps; each SRAM clock pin within 14.0 ps of the registers within 50 um | clk 222 to 256 ps (SS), skew 34 ps | own check in runs/033 |
| Clock-path slew | Liberty's and the SDC's limits | 18,273 tree pins in both modes at SS and FF, least margin 180.6 ps (record buffer's clock pin) | not measured this way | own check in runs/033 |
| Scan chains | 16, within one flop | 950 to 951 flops; shift simulation passed with every gate forced on | 933 to 934 | own checks in runs/033 |
| Slew, capacitance, routing, DRC, LVS | clean | passed; 0 router violations; DRC clean on 372 of the die's 378 windows over 25 draws (6 over the macros unchecked, named in runs/034); LVS by tracing | DRC clean on 367 of 378 windows | runs/033, runs/034 |
| Mutants caught | 85% and 70% | 96.7% and 85% | 96.7% and 85% | runs/033 |
| Coverage | 90% lines and branches | 100% and 99.8% (443 of 444) | 100% and 99.8% | runs/033 |
| Hold cells | | 2,462 (delay cells) | 2,587 | `make power-baseline` on runs/033 |

### Power against release 2.1

Typical corner on release 2.1's sustained workload, by the sign-off's
classes (`make power-baseline` on runs/027 and runs/033):

| Class | Release 2.1 (mW) | Release 3.0 (mW) | Saved (mW) |
|---|---|---|---|
| SRAMs, with the fixed 20.9 mW | 33.33 | 22.48 | 10.86 |
| registers | 13.80 | 11.50 | 2.30 |
| combinational | 11.54 | 10.34 | 1.20 |
| clock trees and gates | 5.80 | 5.06 | 0.74 |
| total | 64.47 | 49.39 | 15.09 (23.4%) |

Each measure was judged on a trial layout of its own (runs/029 to 032):
the SRAM gates saved 10.85 mW against an estimate of 10.5 mW, the
register gates 2.84 mW against 2.3 mW, the planned bus repeaters 1.08 mW,
and the delay cells 0.64 mW with the placement that changed with them.

## How release 3.0 was made

The accepted source beat is registered in ingest before the tile buffers,
so every term of each SRAM's `ce` comes from registers, and each SRAM
wrapper clocks its macro through its own gate enabled by that `ce`, with
an assertion that the enable covers `ce` in every simulation. 1,832 flops
of 24 register groups sit behind new gates with enables from registers,
and the ranker's list, insert and cost stages stay free. The flow places
each SRAM gate (an SLVT ICGx5) beside its macro's clock pin and builds the
tree through the four gates, rebuilds the pass-through bus with planned
repeaters after the placement's repair, and lets hold repair use the
kit's delay cells. Review rows P1 to P8 (doc/design_review.rst) give each
fault of the plan with its fix and the test or run that covers it.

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

Closed: every check of the sign-off command on level `rmd-1100-lp` and
every own check on release 3.0's layout (runs/033 and 034), the power
goal of at most 54.0 mW (49.39 mW), and the review rows P1 to P8. The
locked testbench passes unchanged and tb/pending is empty.

Open, as limits of the sign-off rather than misses: the DRC deck runs on
sampled windows of 10 um chosen by a seed. The record's draw and 24 more
checked 372 of the die's 378 windows clean on release 3.0's layout; the
six left lie over the tile, line and record buffers, and none of the 60
seeds probed draws them (runs/034). ASAP7 has no LVS deck,
so wires are traced to pins. Power and IR drop are estimates, since the
SRAM views are typical only. No chip-level timing has used the hand-off
views yet. The STATUS latency of the clear equals its bound, 11 pclk
cycles, with no cycle to spare. The project's ranker-loop check loads one
corner without clock reconvergence credit and reads lower than sign-off's
settings would, and a spare inverter in the loop costs about 44.8 ps of
its 56.3 ps (measured on release 2.1, runs/024). The hold cells come from
clocks and 0 ps minimum input delays that arrive before their capture
clocks; each class is padded with delay cells, but no class was removed
at its cause by moving clock arrivals (runs/033).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench of release 3.0 (locked), cell models for the simulator, the power probe, and the list of open items (tb/pending, empty) |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, SLVT, scan, spare-group, revision-tie, SRAM clock gate, bus repeater, clock-tree, hold ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | the sign-off configuration of level rmd-1100-lp (release 3.0), the locked limits of the levels, the feed points of the grid, and the pins view of release 1.1's layout |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, spare groups, utilization, clock trees and clock-path slews, hold buffers, top-level buffers by cause, ranker exceptions and loop, scan enable paths, view read-back, feed points, congestion map), the grade's endpoint list, the spare-stage estimate, threshold swaps by stage, the spare map, the DRC seed plan, the power tables and SRAM gate slack, the pins view and the CI script |

## Use

The tools the project needs are the synthesizer, the place-and-route tool,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and
the machine's sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, sign-off of lock, design, testbench, mutants and coverage, then synthesis, floorplan and placement with their checks (spare groups among them), the early sign-off of the placed layout, the feed points against the floorplan, equivalence of the placed netlist with the RTL, the four-state run, the ingest unit test, the scan shift simulation and the SLVT share |
| `make synth` | synthesis into build/rmd/synth |
| `make place` | floorplan and placement into build/rmd/flow |
| `make report-place` | worst paths by unit, region fill, congestion and a picture |
| `make final` | clock tree, routing with the hold and slew ECO, fill and GDS into build/rmd/flow |
| `make signoff` | release 3.0 from synthesis to GDS, the feed-point check, the sign-off command on level rmd-1100-lp, and the project's own checks on the final layout (scan shift simulation, SLVT share, four-state run, utilization, clock trees and slews, exceptions on the ranker, the ranker loop, the scan enable paths and the spare groups); `SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars |
| `make power-baseline` | power tables of a signed-off layout by class, unit, clock tree level, clock source and threshold, and hold buffers by path class, from its sign-off power run (`POWER_BUILD=` another build folder) |
| `make power-probe` | SRAM accesses against each SRAM gate's enable, and every clock gate's duty, on the workload run of the RTL (`POWER_PROBE_SOURCES=` another checkout) |
| `make ingest-unit` | ingest alone on one-tile pictures back to back (tests/ingest), a case that the locked bench does not reach |
| `make repair-buffers` | top-level buffers of a stage by the step that added them and their path class (`REPAIR_STAGE=6_final`) |
| `make spares` | spare groups and revision ties of a layout (`CHECK_STAGE=6_final`; `SPARES_DROP=g050` leaves a group out and must fail) |
| `make ranker-spare-stage` | the cost of one spare inverter in the ranker's insert loop on the final layout |
| `python3 scripts/drc_windows.py [--list] [--planned] RUN...` | distinct windows that DRC runs checked clean; with `--planned`, the windows a draw cut out, to choose seeds (never a result) |
| `make views` | hand-off views of the final layout for chip integration, after `make signoff` (integration notes) |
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
