# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7 at 1.0 GHz, with four SRAM macros.

![routed layout](runs/img/final_007.png)

The last whole sign-off run (runs/007: `make signoff` from a clean checkout
of commit 210b480) ended **SIGNOFF PASS**, with 27 checks passed and the
project's own checks passed on the final layout. Its limits, as the
sign-off command reported them: the lock check had nothing to compare in
that checkout and passed on its own in the development checkout; the DRC
deck ran on a sample of 76 of the die's 378 windows; ASAP7 has no LVS deck,
so wires were traced to pins; power and IR drop are estimates, because the
SRAM views are typical only. At that run `signoff/pending` kept one row,
for the cell limit as then locked; the limit has since been reworded as a
ceiling on the synthesized netlist and the row removed. The run recorded
its figures in `runs/signoff.csv`. The RTL is frozen (see the
specification). The tools that run each step are named in tools/README.rst.

## Targets and results

Figures from the sign-off run 007 unless a row says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation | +44.9 ps worst (func, SS) | runs/007 |
| Hold, both modes, SS, FF and TT | no violation | +9.7 ps worst (FF, both modes) | runs/007 |
| Ranker insert loop | one cycle, no exception | met with no exception (+50.4 ps after placement) | runs/002 |
| Cycles per block, sustained | at most 88 | 88 | testbench run `workload` |
| Bus latency | exactly 2 cycles | 2 | testbench run `workload` |
| Static IR drop per rail | 3% | VDD 2.31%, VSS 1.78%, fed at the bump lattice of the specification (estimate) | runs/007 |
| SLVT share of cells | at most 32% | 3.85% (2,869 of 74,436 cells) | `make slvt-share` in runs/007 |
| Placed cells | about 50,000 planned | 74,436 (planned size corrected to about 62,000 before fill and hold buffers) | runs/007 |
| Utilization | 47% at the floorplan, at most 60% final | 47.0%, 51.8% final; core 257.31 x 129.06 um | `make utilization` in runs/007 |
| Clock insertion and skew | clk and pclk at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 267 to 327 ps (SS), skew 60 ps; 154 to 185 ps (FF), skew 31 ps | `make clocks` in runs/007 |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers (sampled windows), LVS by tracing | runs/007 |
| Mutants caught | 85% and 70% | 93.3% and 85% | runs/007 |
| Coverage | 90% lines and branches | 100% and 99.8% | runs/007 |
| Power, sustained workload | | 57.0 mW (estimate: SRAM views are typical only) | runs/007 |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, scan, clock-tree, ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, utilization, clock trees, feed points, congestion map) and the CI script |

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
| `make signoff` | every stage from synthesis to GDS, the feed-point check, the sign-off command, then the scan shift simulation, SLVT share, four-state run, utilization and clock tree checks on the final layout (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | hand-off views for chip integration into build/rmd/views (integration notes) |
| `make sources` | the grid's feed points under the chip's bumps, into signoff/sources.toml |
| `make picture` | a picture of the final layout |
| `python3 model/test_model.py` | model unit tests |
| `python3 tests/cases/gen_cases.py` | regenerate the test cases |

`build/` is a link to a folder outside the checkout on the development
machines. A clean checkout makes it a plain folder.
