# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7, with four SRAM macros.

![routed layout of release 4.0 (runs/037, 038)](runs/img/final_037.png)

Main builds release 4.0, the four-lane part for encoder cores that must
take a 4K120 stream: release 3.0's function and power measures with four
prediction lanes (68 cycles per block against the stream's 70.7 at 909
ps), REVISION 0x40 and an ID lanes field of 4, in an outline of its own
(die 280.368 x 131.76 um, release 1.1's height and bus tracks, 20.358 um
wider). STATUS reads SOF_ERROR and PICTURES as zero from the read set up
at the third pclk edge after a core reset's synchronized fall, one read
earlier than release 3.0, and for that one change the block was laid out
again from synthesis. `make signoff` on level `rmd4-1100` from a clean
clone (runs/038) ended **SIGNOFF OPEN** with every own check passing. Two
checks fail, both listed in signoff/pending: the record check, until a run
records the level's figures, and the `rtl` check, whose pairing of
registers by name puts the ranker's insert-select copies one bit apart.
The project's own equivalence proof of the final netlist with the RTL
(`make equiv-final`, run in `make signoff`) stands in for that check.
**Release 4.0 is not signed off.** Closure to SIGNOFF PASS, the record and
release runs and the hand-off views are the next job.

Release 3.0, the three-lane part, stays the hand-off for 4K60 cores. It
signed off on level `rmd-1100-lp` (runs/033, recorded, and runs/034, the
release run, both **SIGNOFF PASS** with every own check) at 49.39 mW, and
it builds from commit 3699534 ("Earlier releases"). What each release
changes for the chip is in the integration notes, and the tools that run
each step are named in tools/README.rst.

## Targets and results (release 4.0)

| Target | Limit | Release 4.0 (runs/038) | Release 3.0 (runs/033) | Source |
|---|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation at 909 ps | +46.7 ps worst (func, SS, lane 2's residual stage) | +29.3 ps | sign-off |
| Hold, both modes, SS, FF and TT | no violation | +6.8 ps worst (FF, the source beat register into tile buffer 0) | +5.3 ps | sign-off |
| Ranker insert loop | one cycle at 909 ps, no exception | +50.3 ps; no exception or case reaches the ranker | +56.3 ps | own checks |
| Cycles per block, sustained | at most 68 (4.0), 88 (3.0) | 68 | 88 | sign-off bench |
| Bus latency | exactly 2 cycles | 2 | 2 | sign-off bench |
| ID | REVISION and lanes of the release | 0x40, 4 lanes | 0x30, 3 lanes | sign-off bench |
| Power, sustained workload | at most 60.0 mW (4.0), 54.0 mW (3.0) | 55.88 mW (estimate: SRAM views are typical only) | 49.39 mW | sign-off |
| Outline | 47% starting utilization, about twice as wide as tall | 47.0%, core 277.668 x 129.06 um (2.15:1), rows and bus heights of release 1.1 | release 1.1's outline | own floorplan check |
| Spare groups | every cell within 15 um | 117 groups, 1,638 cells; worst 12.16 um; REVISION ties read 0x40 | 109 groups; worst 11.53 um | own check |
| Static IR drop per rail | 3% | VDD 2.53%, VSS 1.24% (estimate) | VDD 1.76%, VSS 1.20% | sign-off |
| SLVT share of cells | at most 32% | 16.11% | 13.99% | own check |
| Utilization | at most 60% final | 50.6% | 50.6% | own check |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 264.5 to 303.7 ps (SS), skew 39.1 ps; 168.1 to 191.6 ps (FF), skew 23.5 ps; each SRAM clock pin within 16.2 ps of the registers within 50 um | clk 241.6 to 268.9 ps (SS), skew 27.3 ps | own check |
| Clock-path slew | Liberty's and the SDC's limits | 19,525 tree pins in both modes at SS and FF, least margin 180.6 ps | least margin 180.6 ps | own check |
| Scan chains | 16, within one flop | 1,017 to 1,018 flops; shift simulation passed with every gate forced on | 950 to 951 | own checks |
| Slew, capacitance, routing, DRC, LVS | clean | passed; 0 router violations; DRC clean on 336 of the die's 406 windows over ten draws (runs/037); LVS by tracing | DRC clean on 372 of 378 windows | sign-off |
| Mutants caught | 85% and 70% | 96.7% and 85% (the four survivors of release 3.0) | 96.7% and 85% | sign-off, committed bench (runs/038) |
| Coverage | 90% lines and branches | 100% and 99.8% (443 of 444) | 100% and 99.8% (443 of 444) | sign-off, committed bench (runs/038) |
| STATUS after a core reset | SOF_ERROR and PICTURES zero from the read set up at pclk edge 3 after the synchronized fall | passed: 64 resets over 32 phases of pclk read back to back, and the first read after `rst_n` rises at each phase | returns the old values in that read | sign-off bench |
| Final netlist against the RTL | equal | the sign-off's `rtl` check is open (its pairing of the ranker's insert selects, signoff/pending); `make equiv-final` proved the final netlist equal | `rtl` passed with the whole ranker listed under `[[retimed]]` | own check (runs/037, 038) |
| Recorded figures | a recorded run | none yet: the record check fails | recorded (runs/033) | sign-off |

## How release 4.0 was made

`LANES` is 4 at the top, and REVISION reads 0x40 from the revision ties.
The configuration crossing gives STATUS's SOF_ERROR and PICTURES as its
held registers ANDed with its core-reset synchronizer, so they read zero
from the pclk edge at which the core is first seen in reset (runs/037).
No other RTL changed. The outline comes from the 47% rule at the part's
first synthesis (64,171 cells) with release 1.1's rows, so the growth is
taken in width alone, and the scheduler stands between lanes 1 and 2 in
the lane row. Pins are placed by query over their units, in release 1.1's
order on every edge and with each bus bit on release 1.1's M6 track, and
the project's floorplan check holds both to release 1.1's pins view. The
lane-to-ranker paths needed no extra register stage, since the ranker
registers the selected cost before its arithmetic. Review rows F1 to F5
(doc/design_review.rst) give each fault of the plan with its fix and the
test or run that covers it.

## Earlier releases

Each earlier release builds from its own commit with `make signoff`, which
runs its sign-off level with the project's own checks. The lock now holds
the limits of level `rmd4-1100` besides the earlier levels', and no
testbench, so the sign-off's lock check fails at every earlier commit;
the rest of each build is that commit's own. `signoff lock`, run at each
commit on this lock, reports these files:

| Release | Commit | Level | `make signoff` builds | Lock check on today's lock |
|---|---|---|---|---|
| 3.0 | 3699534 | `rmd-1100-lp` | release 3.0; `make views` writes its hand-off views | fails: signoff/rmd4-1100.limits.toml missing |
| 2.1 and 2.2 | 8c766ac | `rmd-1100` | release 2.1, then ECO 2 on its routed database (release 2.2); `make eco2-views` writes release 2.2's hand-off views | fails: signoff/rmd-1100-lp.limits.toml and signoff/rmd4-1100.limits.toml missing |
| 2.0 | f51e5cf | `rmd-1100` | release 2.0 (no spares, REVISION 0) | fails: signoff/rmd-1100-lp.limits.toml and signoff/rmd4-1100.limits.toml missing |
| 1.0 and 1.1 | 9e1e139 | `rmd` (1.0 GHz) | release 1.0, then ECO 1 on its routed database (release 1.1) | fails: signoff/rmd-1100-lp.limits.toml, signoff/rmd-1100.limits.toml and signoff/rmd4-1100.limits.toml missing |

```
git worktree add ../rmd-release-3.0 3699534
cd ../rmd-release-3.0
make signoff          # release 3.0
make views            # hand-off views of release 3.0
```

A lock failure there comes from today's lock, not from the release, and
the other checks judge that commit's own files. None of these builds was
run again for release 4.0. Main holds no configuration of levels
`rmd-1100` and `rmd-1100-lp`: releases 2.0 to 3.0 keep theirs at their
commits, and release 3.0's sources on level `rmd-1100` are run 028 at
commit 2df5639.

## What is closed and open

Closed for release 4.0: the part's sources, testbench and first
synthesis, its outline and floorplan (with its own pins view,
signoff/release-4.0-pins.def), the STATUS read after a core reset with
the bench's checks of it, and a layout from synthesis on which every
sign-off check but the two listed and every own check passed, with
55.88 mW against the goal of 60.0 mW (runs/037 and 038). The sign-off
configuration lists no register under `[[retimed]]`. Review rows F1 to F5
are fixed in the plan and covered.

Open: release 4.0 has no recorded sign-off, so the record check fails
and it is not signed off; closure, the record and release runs and the
hand-off views follow with this testbench locked and the outline in the
level's limits. The sign-off's `rtl` check fails on 216 registers of the
ranker, because it reads each copy of `insert_shift`, declared `[7:1]`,
as bits 0 to 6 while the netlist keeps 1 to 7. That is the command's
fault, listed in signoff/pending with a `tool:` reason, and
`make equiv-final` stands in. At placement the core reset's fanout missed
by 366.5 ps, because the placement repair leaves its tree weak, and the
repair after the clock tree buffers it; the tree should be built at
placement (runs/035, 037). The VDD drop is 2.53% at the east end of the
lane row, which the chip's bump lattice feeds from x 230 um. The DRC deck
checked 336 of the die's 406 windows clean over ten draws, and the other
70 were not checked. ASAP7 has no LVS deck, so wires are traced to pins.
Power and IR drop are estimates, since the SRAM views are typical only.
Release 3.0's open items stand as its records give them (runs/033 and
034): six DRC windows over the macros unchecked, hold classes padded with
delay cells rather than removed at their cause, the STATUS clear latency
equal to its bound of 11 pclk cycles, and the ranker loop's margin for a
metal fix.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench of release 4.0, cell models for the simulator, and the power probe; the open items of the sign-off stand in signoff/pending |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, SLVT, scan, spare-group, revision-tie, SRAM clock gate, bus repeater, clock-tree, hold ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | the sign-off configuration of level rmd4-1100 (release 4.0), the locked limits of the levels, the feed points of the grid, the pins view of release 1.1's layout (pin order and bus heights) and release 4.0's own pins view |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, spare groups, utilization, clock trees and clock-path slews, hold buffers, top-level buffers by cause, ranker exceptions and loop, scan enable paths, view read-back, feed points, congestion map), the grade's endpoint list, the spare-stage estimate, threshold swaps by stage, the spare map, the DRC seed plan, the power tables, cells by unit, the pins view and the CI script |

## Use

The tools the project needs are the synthesizer, the place-and-route tool,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and
the machine's sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, sign-off of lock, design, testbench, mutants and coverage, then synthesis, floorplan and placement with their checks (spare groups among them), the early sign-off of the placed layout, the feed points against the floorplan, equivalence of the placed netlist with the RTL, the four-state run, the ingest unit test, the ranker's block schedule in the workload and sustained runs (`make ranker-rate`, `make sustained`), the scan shift simulation and the SLVT share |
| `make synth` | synthesis into build/rmd/synth |
| `make place` | floorplan and placement into build/rmd/flow |
| `make report-place` | worst paths by unit, region fill, congestion and a picture |
| `make final` | clock tree, routing with the hold and slew ECO, fill and GDS into build/rmd/flow |
| `make signoff` | release 4.0 from synthesis to GDS, the feed-point check, the sign-off command on level rmd4-1100, and the project's own checks on the final layout (scan shift simulation, SLVT share, four-state run, utilization, clock trees and slews, exceptions on the ranker, the ranker loop, the scan enable paths, the spare groups and the equivalence of the final netlist with the RTL); `SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars |
| `make power-baseline` | power tables of a signed-off layout by class, unit, clock tree level, clock source and threshold, and hold buffers by path class, from its sign-off power run (`POWER_BUILD=` another build folder) |
| `make power-probe` | SRAM accesses against each SRAM gate's enable, and every clock gate's duty, on the workload run of the RTL (`POWER_PROBE_SOURCES=` another checkout) |
| `make ingest-unit` | ingest alone on one-tile pictures back to back (tests/ingest), a case that the top-level bench does not reach |
| `make repair-buffers` | top-level buffers of a stage by the step that added them and their path class (`REPAIR_STAGE=6_final`) |
| `make spares` | spare groups and revision ties of a layout (`CHECK_STAGE=6_final`; `SPARES_DROP=g050` leaves a group out and must fail) |
| `make ranker-spare-stage` | the cost of one spare inverter in the ranker's insert loop on the final layout |
| `python3 scripts/drc_windows.py [--list] [--planned] RUN...` | distinct windows that DRC runs checked clean; with `--planned`, the windows a draw cut out, to choose seeds (never a result) |
| `make views` | hand-off views of the final layout for chip integration, after `make signoff` (integration notes) |
| `make views-check` | reads every view back and times the netlist, parasitics and constraints against the sign-off run |
| `python3 scripts/drc_seeds.py CONFIG GDS --seeds ... --work DIR` | the sign-off DRC seeds whose windows cover the die, or given windows, from probe runs that are stopped once their windows are cut (a plan, never a result) |
| `make hold-buffers` | hold buffers of the final layout by class and unit, and the scan links by clock relation |
| `make ranker-rate`, `make sustained` | the ranker's input rate and block schedule (one cost a cycle, costs back to back, block spacing, the left winner's read) in the workload run, and one 3840x128 picture at full rate |
| `make sources` | the grid's feed points under the chip's bumps, into signoff/sources.toml |
| `make picture` | a picture of the final layout |
| `make pins-view PINS_VIEW_SOURCE=...` | a pins view (die, rows, pins, macros) of the final layout, by default the four-lane part's own (`PINS_VIEW_DEF=`, `PINS_VIEW_OUT=` for another) |
| `scripts/grade_paths.tcl` | endpoints under a threshold on a routed layout, by cone (runs/019 gives the command) |
| `python3 scripts/cells_by_unit.py LABEL=NETLIST ...` | cells of flat netlists by unit, as a table (runs/035) |
| `python3 model/test_model.py` | model unit tests |
| `python3 tests/cases/gen_cases.py` | regenerate the test cases |

`build/` is a link to a folder outside the checkout on the development
machines. A clean checkout makes it a plain folder.
